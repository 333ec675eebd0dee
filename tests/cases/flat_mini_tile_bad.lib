library (mlse_tile_bad) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  /* The setup arcs are ten times the flops' own, so that every boundary
     path into the tile reads far worse here than in flat timing. */
  cell (mlse_tile) {
    area : 10;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.0;
      timing () {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise (scalar) {
          values ("20");
        }
        cell_fall (scalar) {
          values ("20");
        }
      }
      timing () {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise (scalar) {
          values ("25");
        }
        cell_fall (scalar) {
          values ("25");
        }
      }
    }
    pin (rst_n) {
      direction : input;
      capacitance : 0.6;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("300");
        }
        fall_constraint (scalar) {
          values ("300");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("0");
        }
        fall_constraint (scalar) {
          values ("0");
        }
      }
    }
    pin (sample_in_valid) {
      direction : input;
      capacitance : 0.6;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("300");
        }
        fall_constraint (scalar) {
          values ("300");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("0");
        }
        fall_constraint (scalar) {
          values ("0");
        }
      }
    }
    pin (sample_in_data) {
      direction : input;
      capacitance : 0.6;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("300");
        }
        fall_constraint (scalar) {
          values ("300");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("0");
        }
        fall_constraint (scalar) {
          values ("0");
        }
      }
    }
    pin (llr_in_valid) {
      direction : input;
      capacitance : 0.6;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("300");
        }
        fall_constraint (scalar) {
          values ("300");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("0");
        }
        fall_constraint (scalar) {
          values ("0");
        }
      }
    }
    pin (llr_in_data) {
      direction : input;
      capacitance : 0.6;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("300");
        }
        fall_constraint (scalar) {
          values ("300");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("0");
        }
        fall_constraint (scalar) {
          values ("0");
        }
      }
    }
    pin (scan_en) {
      direction : input;
      capacitance : 0.6;
    }
    pin (scan_in) {
      direction : input;
      capacitance : 0.6;
    }
    pin (sample_out_valid) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) {
          values ("60");
        }
        cell_fall (scalar) {
          values ("60");
        }
        rise_transition (scalar) {
          values ("15");
        }
        fall_transition (scalar) {
          values ("15");
        }
      }
    }
    pin (sample_out_data) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) {
          values ("60");
        }
        cell_fall (scalar) {
          values ("60");
        }
        rise_transition (scalar) {
          values ("15");
        }
        fall_transition (scalar) {
          values ("15");
        }
      }
    }
    pin (llr_out_valid) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) {
          values ("60");
        }
        cell_fall (scalar) {
          values ("60");
        }
        rise_transition (scalar) {
          values ("15");
        }
        fall_transition (scalar) {
          values ("15");
        }
      }
    }
    pin (llr_out_data) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) {
          values ("60");
        }
        cell_fall (scalar) {
          values ("60");
        }
        rise_transition (scalar) {
          values ("15");
        }
        fall_transition (scalar) {
          values ("15");
        }
      }
    }
    pin (overrun) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) {
          values ("60");
        }
        cell_fall (scalar) {
          values ("60");
        }
        rise_transition (scalar) {
          values ("15");
        }
        fall_transition (scalar) {
          values ("15");
        }
      }
    }
    pin (scan_out) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) {
          values ("60");
        }
        cell_fall (scalar) {
          values ("60");
        }
        rise_transition (scalar) {
          values ("15");
        }
        fall_transition (scalar) {
          values ("15");
        }
      }
    }
  }
}
