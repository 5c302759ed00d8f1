library (tiny_SS_1p8V_25C_lib) {
    nom_voltage : 1.8;
    nom_temperature : 25;
    operating_conditions (OC) {
        process : 1.0;
        voltage : 1.8;
        temperature : 25;
    }
    default_operating_conditions : OC;
    voltage_map (VDD, 1.8);
    lu_table_template (CELL_TABLE) {
        variable_1 : input_net_transition;
        index_1 ("0.005, 0.04");
    }
    cell (tiny) {
        pin (dout0) {
            direction : output;
            timing () {
                related_pin : "clk0";
                timing_type : falling_edge;
                cell_rise (CELL_TABLE) { values ("0.494, 0.654"); }
                cell_fall (CELL_TABLE) { values ("0.494, 0.654"); }
            }
        }
        pin (clk0) {
            clock : true;
            timing () {
                related_pin : clk0;
                timing_type : "min_pulse_width";
                rise_constraint (scalar) { values ("0.0655"); }
            }
        }
    }
}
