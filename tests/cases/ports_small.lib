library (ports_small_SS) {
  comment : "";
  delay_model : table_lookup;
  simulation : false;
  capacitive_load_unit (1,fF);
  leakage_power_unit : 1pW;
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1.000;

  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,319.94");
    index_2("0,5,10,20,40,80,160,319.956");
  }
  lu_table_template(template_2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,319.94");
    index_2("0,5,10,20,40,80,160,319.921");
  }
  lu_table_template(template_3) {
    variable_1 : related_pin_transition;
    index_1("0,5,10,20,40,80,160,319.94");
  }
  lu_table_template(template_4) {
    variable_1 : input_net_transition;
    index_1("0,5,10,20,40,80,160,319.94");
  }
  lu_table_template(template_5) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,319.94");
    index_2("1.2,5.76,11.52,23.04,46.08,92.16,184.32");
  }
  lu_table_template(template_6) {
    variable_1 : total_output_net_capacitance;
    index_1("1.2,2.88,5.76,11.52,23.04,46.08,92.16,184.32");
  }
  lu_table_template(template_7) {
    variable_1 : total_output_net_capacitance;
    index_1("1.2,2.88,11.52,23.04,46.08,92.16,184.32");
  }
  lu_table_template(template_8) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,319.94");
    index_2("1.2,2.88,5.76,46.08,92.16");
  }
  lu_table_template(template_9) {
    variable_1 : total_output_net_capacitance;
    index_1("1.2,1.44,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_10) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,319.94");
    index_2("1.2,2.88,5.76,23.04,46.08,92.16");
  }
  lu_table_template(template_11) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,319.94");
    index_2("1.2,2.88,5.76,11.52,46.08,92.16");
  }

  cell ("ports_small") {
    area : 1.050;
    is_macro_cell : true;
    timing_model_type : extracted;
    pin("a") {
      direction : input;
      capacitance : 1.1065;
      rise_capacitance : 1.106500;
      rise_capacitance_range (0.966815, 1.106500);
      fall_capacitance : 1.106375;
      fall_capacitance_range (0.960785, 1.106375);
      max_transition : 319.95569;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
 values("-22.6,-24.49,-26.38,-30,-36.97,-47.62,-62.48,-82.58",\
 "-20.87,-22.75,-24.64,-28.26,-35.23,-45.88,-60.74,-80.84",\
 "-19.13,-21.01,-22.9,-26.52,-33.49,-44.14,-59,-79.1",\
 "-15.5,-17.39,-19.27,-22.89,-29.86,-40.51,-55.37,-75.47",\
 "-7.79,-9.68,-11.57,-15.18,-22.16,-32.8,-47.67,-67.77",\
 "5.76,3.87,1.98,-1.63,-8.61,-19.25,-34.12,-54.22",\
 "24.97,23.08,21.19,17.58,10.6,-0.04,-14.91,-35.01",\
 "51.56,49.67,47.78,44.17,37.2,26.55,11.69,-8.42");
        }
        fall_constraint(template_1) {
 values("-3.34,-4.99,-6.64,-10.26,-17.46,-29.33,-45.09,-65.59",\
 "-1.6,-3.25,-4.9,-8.52,-15.72,-27.58,-43.35,-63.85",\
 "0.15,-1.5,-3.15,-6.77,-13.97,-25.84,-41.6,-62.1",\
 "3.77,2.12,0.47,-3.15,-10.35,-22.21,-37.98,-58.48",\
 "11.5,9.85,8.2,4.58,-2.62,-14.49,-30.25,-50.75",\
 "25.3,23.65,22,18.38,11.18,-0.69,-16.46,-36.96",\
 "45.05,43.4,41.75,38.13,30.93,19.07,3.3,-17.2",\
 "72.54,70.89,69.24,65.62,58.42,46.55,30.79,10.29");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("35.09,36.99,38.88,42.48,49.45,60.1,74.96,95.06",\
 "33.36,35.25,37.14,40.75,47.72,58.37,73.23,93.33",\
 "31.63,33.52,35.41,39.02,45.99,56.64,71.49,91.6",\
 "28,29.89,31.78,35.39,42.35,53,67.86,87.97",\
 "20.3,22.19,24.08,27.69,34.66,45.31,60.17,80.27",\
 "6.94,8.83,10.72,14.33,21.29,31.94,46.8,66.9",\
 "-11.85,-9.96,-8.07,-4.46,2.51,13.16,28.01,48.12",\
 "-37.75,-35.86,-33.97,-30.36,-23.39,-12.74,2.11,22.22");
        }
        fall_constraint(template_1) {
 values("26.57,28.22,29.87,33.49,40.68,52.56,68.34,88.88",\
 "24.82,26.47,28.12,31.74,38.93,50.81,66.59,87.14",\
 "23.07,24.72,26.37,29.99,37.19,49.06,64.85,85.39",\
 "19.45,21.1,22.75,26.37,33.57,45.44,61.23,81.77",\
 "11.71,13.35,15,18.62,25.82,37.69,53.48,74.02",\
 "-2.25,-0.6,1.05,4.67,11.86,23.74,39.53,60.07",\
 "-22.31,-20.67,-19.02,-15.4,-8.2,3.67,19.46,40",\
 "-50.31,-48.66,-47.01,-43.39,-36.19,-24.32,-8.53,12.01");
        }
      }
    }
    pin("b") {
      direction : input;
      capacitance : 1.4788;
      rise_capacitance : 1.478766;
      rise_capacitance_range (1.319969, 1.478766);
      fall_capacitance : 1.478112;
      fall_capacitance_range (1.318268, 1.478112);
      max_transition : 319.92090;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_2) {
 values("36.69,34.79,32.9,28.93,21.18,9.18,-5.32,-25.11",\
 "38.44,36.54,34.64,30.68,22.92,10.93,-3.57,-23.36",\
 "40.18,38.29,36.39,32.42,24.67,12.67,-1.83,-21.61",\
 "43.81,41.91,40.01,36.04,28.29,16.3,1.8,-17.99",\
 "51.53,49.64,47.74,43.77,36.02,24.02,9.53,-10.26",\
 "65.37,63.47,61.57,57.61,49.85,37.86,23.36,3.57",\
 "85.2,83.3,81.41,77.44,69.69,57.69,43.19,23.4",\
 "112.81,110.92,109.02,105.05,97.3,85.3,70.8,51.02");
        }
        fall_constraint(template_2) {
 values("8.08,6.27,4.46,0.8,-6.6,-19.93,-38.55,-59.78",\
 "9.81,8,6.19,2.54,-4.86,-18.2,-36.81,-58.04",\
 "11.55,9.74,7.93,4.27,-3.12,-16.46,-35.08,-56.31",\
 "15.18,13.37,11.56,7.91,0.51,-12.83,-31.45,-52.67",\
 "22.87,21.06,19.25,15.6,8.2,-5.14,-23.76,-44.99",\
 "36.24,34.43,32.62,28.97,21.57,8.23,-10.38,-31.61",\
 "55.06,53.25,51.44,47.79,40.39,27.05,8.43,-12.8",\
 "81.01,79.2,77.39,73.73,66.34,53,34.38,13.15");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_2) {
 values("19.28,21.2,23.12,27.26,36.02,50.63,70.51,97.87",\
 "17.53,19.45,21.37,25.51,34.27,48.88,68.77,96.13",\
 "15.78,17.7,19.62,23.76,32.52,47.13,67.02,94.38",\
 "12.16,14.08,16,20.14,28.9,43.51,63.4,90.76",\
 "4.42,6.34,8.26,12.4,21.15,35.77,55.65,83.01",\
 "-9.54,-7.62,-5.7,-1.56,7.2,21.81,41.7,69.06",\
 "-29.6,-27.68,-25.76,-21.62,-12.87,1.75,21.63,48.99",\
 "-57.6,-55.68,-53.76,-49.62,-40.86,-26.25,-6.36,21");
        }
        fall_constraint(template_2) {
 values("40.02,41.84,43.66,47.55,55.83,70.33,91.22,116.77",\
 "38.29,40.1,41.93,45.82,54.09,68.59,89.49,115.03",\
 "36.55,38.37,40.19,44.08,52.36,66.86,87.75,113.3",\
 "32.92,34.74,36.56,40.45,48.73,63.23,84.12,109.67",\
 "25.23,27.05,28.87,32.76,41.03,55.53,76.43,101.97",\
 "11.86,13.68,15.5,19.39,27.67,42.17,63.06,88.61",\
 "-6.93,-5.11,-3.29,0.6,8.88,23.38,44.27,69.82",\
 "-32.83,-31.01,-29.19,-25.3,-17.02,-2.52,18.37,43.92");
        }
      }
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.3114;
      rise_capacitance : 1.311385;
      rise_capacitance_range (1.171711, 1.311385);
      fall_capacitance : 1.310635;
      fall_capacitance_range (1.165101, 1.310635);
      max_transition : 319.93991;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(template_3) {
 values("47.52,47.67,47.81,47.94,48.16,47.9,47.56,48.41");
        }
        fall_constraint(template_3) {
 values("48.31,48.19,48.08,47.93,47.77,49.06,52.07,55.44");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_4) {
 values("31.57,33.3,35.03,38.67,46.35,59.59,78.09,103.53");
        }
        cell_fall(template_4) {
 values("37.95,39.55,41.15,44.65,52.11,66,86.06,112.49");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_4) {
 values("32.09,33.83,35.56,39.19,46.87,60.12,78.66,104.16");
        }
        cell_fall(template_4) {
 values("38.45,40.05,41.65,45.15,52.61,66.51,86.62,113.12");
        }
      }
    }
    pin("y") {
      direction : output;
      capacitance : 1.2000;
      rise_capacitance : 1.200000;
      rise_capacitance_range (1.200000, 1.200000);
      fall_capacitance : 1.200000;
      fall_capacitance_range (1.200000, 1.200000);
      max_transition : 320.00000;
      max_capacitance : 184.32001;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_5) {
 values("148.4,157.93,168.31,187.63,225.35,300.25,449.87",\
 "155.52,165.04,175.43,194.75,232.47,307.37,456.98",\
 "163.26,172.78,183.17,202.49,240.21,315.11,464.72",\
 "177.15,186.68,197.06,216.38,254.1,329.01,478.62",\
 "197.09,206.62,217,236.32,274.04,348.94,498.56",\
 "224.87,234.4,244.78,264.1,301.83,376.73,526.34");
        }
        rise_transition(template_6) {
 values("15.33,20.84,30.87,51.51,94.16,181.08,356.25,707.65");
        }
        cell_fall(template_5) {
 values("155.38,164.21,173.28,188.88,217.9,274.63,387.72",\
 "162.49,171.32,180.4,196,225.02,281.75,394.83",\
 "170.23,179.06,188.14,203.74,232.76,289.49,402.58",\
 "184.13,192.96,202.04,217.64,246.66,303.39,416.48",\
 "204.08,212.91,221.99,237.58,266.6,323.33,436.42",\
 "231.88,240.71,249.78,265.38,294.4,351.13,464.22");
        }
        fall_transition(template_7) {
 values("16.38,20.31,42.36,72.14,133.51,258.38,510.4");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_5) {
 values("151.62,161.14,171.53,190.85,228.58,303.48,453.09",\
 "158.74,168.26,178.65,197.97,235.69,310.59,460.21",\
 "166.48,176,186.38,205.7,243.43,318.33,467.94",\
 "180.36,189.88,200.27,219.59,257.32,332.22,481.83",\
 "200.32,209.84,220.22,239.55,277.27,352.17,501.79",\
 "228.14,237.66,248.04,267.36,305.09,379.99,529.61");
        }
        rise_transition(template_6) {
 values("15.36,20.86,30.89,51.52,94.16,181.08,356.26,707.65");
        }
        cell_fall(template_5) {
 values("158.71,167.53,176.61,192.21,221.23,277.96,391.05",\
 "165.83,174.65,183.73,199.33,228.35,285.08,398.17",\
 "173.57,182.39,191.46,207.07,236.08,292.82,405.9",\
 "187.46,196.28,205.35,220.96,249.98,306.71,419.8",\
 "207.42,216.25,225.32,240.92,269.94,326.67,439.76",\
 "235.26,244.08,253.15,268.76,297.78,354.51,467.59");
        }
        fall_transition(template_7) {
 values("16.48,20.4,42.46,72.23,133.6,258.47,510.49");
        }
      }
    }
    pin("z") {
      direction : output;
      capacitance : 1.2000;
      rise_capacitance : 1.200000;
      rise_capacitance_range (1.200000, 1.200000);
      fall_capacitance : 1.200000;
      fall_capacitance_range (1.200000, 1.200000);
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_8) {
 values("131.52,139.55,149.69,279.07,427.56",\
 "138.63,146.67,156.81,286.18,434.68",\
 "146.37,154.41,164.55,293.92,442.42",\
 "160.27,168.31,178.45,307.82,456.32",\
 "180.22,188.25,198.39,327.77,476.27",\
 "208.01,216.05,226.19,355.57,504.06");
        }
        rise_transition(template_9) {
 values("19.97,21.51,29.91,48.74,89.72,174.82,348,694.23");
        }
        cell_fall(template_8) {
 values("128.98,135.53,144.09,242.3,353.91",\
 "136.1,142.65,151.21,249.41,361.02",\
 "143.84,150.39,158.95,257.15,368.76",\
 "157.74,164.28,172.85,271.05,382.66",\
 "177.67,184.22,192.78,290.98,402.6",\
 "205.46,212,220.56,318.77,430.38");
        }
        fall_transition(template_9) {
 values("15.27,16.53,23.33,36.13,65.17,125.84,249.47,497.71");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_10) {
 values("136.07,144.44,154.94,210.6,284.47,432.93",\
 "143.19,151.56,162.06,217.71,291.59,440.05",\
 "150.92,159.29,169.79,225.45,299.32,447.78",\
 "164.81,173.18,183.68,239.34,313.21,461.67",\
 "184.78,193.15,203.65,259.31,333.18,481.64",\
 "212.61,220.98,231.48,287.14,361.01,509.47");
        }
        rise_transition(template_9) {
 values("20.88,22.45,31.05,49.71,90.3,175.08,348.02,694.28");
        }
        cell_fall(template_11) {
 values("133.39,140.31,149.26,163.6,247.69,359.25",\
 "140.5,147.43,156.38,170.72,254.81,366.37",\
 "148.24,155.16,164.11,178.45,262.54,374.1",\
 "162.13,169.05,178,192.34,276.43,387.99",\
 "182.08,189,197.95,212.29,296.39,407.95",\
 "209.9,216.82,225.77,240.11,324.2,435.77");
        }
        fall_transition(template_9) {
 values("16.22,17.51,24.48,37.2,65.82,126.14,249.5,497.79");
        }
      }
    }
  }

}
