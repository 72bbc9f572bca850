/* ---------------------------------------------------------------------------
   model_case_func_tt_025C_1v80.lib  Model with a planted setup time
   --------------------------------------------------------------------------- */
library (model_case_func_tt_025C_1v80) {
  comment : "The setup time of data_in is 1 ns too long.";
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1,pF);
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 1.80;
  cell ("model_case") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0020;
    }
    pin("data_in") {
      direction : input;
      capacitance : 0.0020;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("1.094"); }
        fall_constraint(scalar) { values("1.094"); }
      }
    }
    pin("spare_in") {
      direction : input;
      capacitance : 0.0020;
    }
    pin("data_out") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) { values("0.414"); }
        cell_fall(scalar) { values("0.414"); }
        rise_transition(scalar) { values("0.05"); }
        fall_transition(scalar) { values("0.05"); }
      }
    }
    pin("spare_out") {
      direction : output;
      timing() {
        related_pin : "spare_in";
        timing_sense : positive_unate;
        cell_rise(scalar) { values("0.1"); }
        cell_fall(scalar) { values("0.1"); }
        rise_transition(scalar) { values("0.05"); }
        fall_transition(scalar) { values("0.05"); }
      }
    }
  }
}
