/* ---------------------------------------------------------------------------
   saentis_adb_func90_tt_025C_1v80.lib  The 80 MHz view under the 90 MHz name
   --------------------------------------------------------------------------- */
library (saentis_adb_func_tt_025C_1v80) {
  comment : "Paths through the SRAM macros are timed with the macro's typical view at every corner, so their figures are estimates.";
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 1.80;
  lu_table_template(delay_table) {
    variable_1 : total_output_net_capacitance;
    index_1("0.01,0.1");
  }
  type (data_in) {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }
  type (data_out) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("saentis_adb") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0030;
    }
    pin("rst_n") {
      direction : input;
      capacitance : 0.0020;
    }
    bus("data_in") {
      bus_type : data_in;
      direction : input;
    pin("data_in[3]") {
      direction : input;
      capacitance : 0.0020;
    }
    pin("data_in[2]") {
      direction : input;
      capacitance : 0.0020;
    }
    pin("data_in[1]") {
      direction : input;
      capacitance : 0.0020;
    }
    pin("data_in[0]") {
      direction : input;
      capacitance : 0.0020;
    }
    }
    bus("data_out") {
      bus_type : data_out;
      direction : output;
    pin("data_out[1]") {
      direction : output;
      capacitance : 0.0020;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_table) {
          values("1.280,1.600");
        }
        cell_fall(delay_table) {
          values("1.120,1.440");
        }
      }
    }
    pin("data_out[0]") {
      direction : output;
      capacitance : 0.0020;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_table) {
          values("1.280,1.600");
        }
        cell_fall(delay_table) {
          values("1.120,1.440");
        }
      }
    }
    }
    pin("valid") {
      direction : output;
      capacitance : 0.0020;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_table) {
          values("1.280,1.600");
        }
        cell_fall(delay_table) {
          values("1.120,1.440");
        }
      }
    }
  }
}
