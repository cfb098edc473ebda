/* A hardened block for the model-writer case: its clock pin has an internal clock tree of 200 to 220 ps,
   and its input and output arcs are given at that pin. Written for this case. */
library (case_block) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, ff);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  nom_voltage : 0.63; nom_temperature : 100; nom_process : 1;
  cell (case_block) {
    area : 100;
    pin (clk) {
      direction : input; clock : true; capacitance : 1.0;
      timing () { related_pin : "clk"; timing_type : min_clock_tree_path;
        cell_rise (scalar) { values ("200"); } cell_fall (scalar) { values ("200"); } }
      timing () { related_pin : "clk"; timing_type : max_clock_tree_path;
        cell_rise (scalar) { values ("220"); } cell_fall (scalar) { values ("220"); } }
    }
    pin (d) {
      direction : input; capacitance : 1.0;
      timing () { related_pin : "clk"; timing_type : setup_rising;
        rise_constraint (scalar) { values ("230"); } fall_constraint (scalar) { values ("230"); } }
      timing () { related_pin : "clk"; timing_type : hold_rising;
        rise_constraint (scalar) { values ("-190"); } fall_constraint (scalar) { values ("-190"); } }
    }
    pin (q) {
      direction : output;
      timing () { related_pin : "clk"; timing_type : rising_edge; timing_sense : non_unate;
        cell_rise (scalar) { values ("260"); } cell_fall (scalar) { values ("260"); }
        rise_transition (scalar) { values ("20"); } fall_transition (scalar) { values ("20"); } }
    }
  }
}
