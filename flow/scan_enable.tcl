# the scan enable tree may be sized and buffered from here on
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[string match scan_enable_* [$object getName]] || [$object getName] eq "scan_en"} {
    $object setDoNotTouch 0
  }
}
