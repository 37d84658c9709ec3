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
  }
}
