/* =============================================================================
 * bondpad_70x70.lib   Timing view of the 70 x 70 um bond pad
 * =============================================================================
 *
 * The bond pad is a stack of metal from Metal2 to TopMetal2 under an opening
 * in the passivation, with one pin, pad, over an I/O cell's pad pin. It has
 * no logic and no arcs. Its own
 * capacitance is not characterised here: the board load that the constraints
 * put on every pin stands for the pad and what lies beyond it. One view
 * serves every corner, since the pad has nothing that depends on voltage or
 * temperature in these terms.
 */
library (bondpad_70x70) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  capacitive_load_unit (1, pf);
  nom_process : 1.0;
  nom_voltage : 1.2;
  nom_temperature : 25.0;

  cell (bondpad_70x70) {
    area : 4900.0;
    dont_use : true;
    dont_touch : true;
    pad_cell : true;
    pin (pad) {
      direction : input;
      is_pad : true;
      capacitance : 0.0;
    }
  }
}
