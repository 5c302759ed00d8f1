library (hold_case) {
  cell (memory) {
    pin (din0) {
      direction : input;
      timing () {
        timing_type : setup_rising;
        related_pin : clk0;
        rise_constraint (scalar) { values ("0.1"); }
      }
      timing () {
        timing_type : hold_rising;
        related_pin : clk0;
        rise_constraint (scalar) { values ("-0.056"); }
        fall_constraint (scalar) { values ("-0.0x0"); }
      }
    }
  }
}
