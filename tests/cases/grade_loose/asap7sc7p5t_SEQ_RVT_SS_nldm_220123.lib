library (asap7sc7p5t_SEQ_RVT_SS_nldm_220123) {
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDD, 0.70);
  voltage_map (VSS, 0);
  default_max_transition : 80;
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 0.70;
  operating_conditions (PVT_0P7V_25C) {
    process : 1;
    temperature : 25;
    voltage : 0.70;
  }
  default_operating_conditions : PVT_0P7V_25C;
  cell (DFFHQx4_ASAP7_75t_R) {
    area : 0.3645;
  }
  cell (DFFASRHQNx1_ASAP7_75t_R) {
    area : 0.37908;
  }
  cell (DFFLQNx1_ASAP7_75t_R) {
    area : 0.2916;
  }
  cell (SDFLx1_ASAP7_75t_R) {
    area : 0.3645;
  }
}
