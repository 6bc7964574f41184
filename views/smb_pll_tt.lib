library (smb_pll_tt) {
  technology (cmos);
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1,ff);
  voltage_map (VDD, 0.70);
  voltage_map (VSS, 0);
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 0.70;
  operating_conditions (PVT_0P7V_25C) {
    process : 1;
    temperature : 25;
    voltage : 0.70;
  }
  default_operating_conditions : PVT_0P7V_25C;
  default_max_transition : 320;
  default_cell_leakage_power : 0;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;

  type (smb_pll_mult) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
    downto : true;
  }

  type (smb_pll_ref_div) {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
    downto : true;
  }

  cell (smb_pll) {
    area : 784;
    is_macro_cell : true;
    dont_use : true;
    dont_touch : true;
    /* The PLL draws 3 mA from VDD whether or not it runs, so it is given as leakage for power and IR drop. */
    cell_leakage_power : 2100000000;

    pg_pin (VDD) {
      voltage_name : VDD;
      pg_type : primary_power;
    }

    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }

    pin (ref_clk) {
      direction : input;
      clock : true;
      capacitance : 1.2;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }

    pin (reset) {
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }

    bus (mult) {
      bus_type : smb_pll_mult;
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }

    bus (ref_div) {
      bus_type : smb_pll_ref_div;
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }

    pin (clk_out) {
      direction : output;
      max_capacitance : 80;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }

    pin (lock) {
      direction : output;
      max_capacitance : 20;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }
  }
}
