# usage: openroad -exit -no_init scripts/checks/slvt_share.tcl
set check_name slvt_share
source [file join [file dirname [info script]] common.tcl]
set limit 28.0

# standard cells are counted, buffers and clock cells too. Fill, decap (both
# LEF class CORE SPACER on ASAP7) and taps are left out, and so are macros.
if {[catch {
  read_design [input CHECK_DB $results/6_final.odb]
  set flavours [dict create L 0 SL 0 R 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {![regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} {
      cannot_run "[$master getName] is no ASAP7 standard cell"
    }
    dict incr flavours $flavour
  }
} message]} {
  cannot_run $message
}

set cells [tcl::mathop::+ {*}[dict values $flavours]]
if {!$cells} { cannot_run "the design holds no standard cell" }
set share [expr {100.0 * [dict get $flavours SL] / $cells}]
item [expr {$share <= $limit}] $check_name [format %.2f%% $share] [format %.0f%% $limit] \
  "([dict get $flavours SL] SLVT, [dict get $flavours L] LVT and [dict get $flavours R] RVT of $cells standard cells,\
 buffers counted, fill, decap and taps not)"
finish
