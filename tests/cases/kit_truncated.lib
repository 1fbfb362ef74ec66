library (kit_truncated) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  default_max_transition : 320;
  cell (BUFx2_ASAP7_75t_R) {
    area : 0.2187;
    pin (A) {
      direction : input;
      max_transition : 320;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      function : "A";
      timing () {
        related_pin : "A";
