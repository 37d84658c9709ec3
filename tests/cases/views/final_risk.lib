library (engine_case_slow) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  lu_table_template(load_3) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44000,  5.76000,  23.04000");
  }
  type ("ld_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("engine_case") {
    area : 100.0 
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 20.0;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("350.00000");
        }
        cell_fall(scalar) {
          values("370.00000");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("460.00000");
        }
        cell_fall(scalar) {
          values("500.00000");
        }
      }
    }
    pin("ld_valid") {
      direction : input;
      max_transition : 320;
      capacitance : 0.7;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("270.00000");
        }
        fall_constraint(scalar) {
          values("290.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("57.00000");
        }
        fall_constraint(scalar) {
          values("25.00000");
        }
      }
    }
    pin("dec_valid") {
      direction : output;
      capacitance : 0.0000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(load_3) {
          index_1("1.44000,  5.76000,  23.04000");
          values("600.00000,613.00000,667.00000");
        }
        rise_transition(load_3) {
          index_1("1.44000,  5.76000,  23.04000");
          values("15.00000,38.00000,137.00000");
        }
        cell_fall(load_3) {
          index_1("1.44000,  5.76000,  23.04000");
          values("582.00000,592.00000,626.00000");
        }
        fall_transition(load_3) {
          index_1("1.44000,  5.76000,  23.04000");
          values("13.00000,29.00000,98.00000");
        }
      }
    }
    bus("ld_data") {
      bus_type : ld_data;
      direction : input;
      capacitance : 0.0000;
    pin("ld_data[1]") {
      direction : input;
      max_transition : 320;
      capacitance : 0.9;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("300.00000");
        }
        fall_constraint(scalar) {
          values("310.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-110.00000");
        }
        fall_constraint(scalar) {
          values("-120.00000");
        }
      }
    }
    pin("ld_data[0]") {
      direction : input;
      max_transition : 320;
      capacitance : 0.9;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("327.00000");
        }
        fall_constraint(scalar) {
          values("312.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-112.00000");
        }
        fall_constraint(scalar) {
          values("-122.00000");
        }
      }
    }
    }
  }
}
