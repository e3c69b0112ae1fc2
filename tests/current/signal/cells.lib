library (test_cells) {
  capacitive_load_unit (1,pf);
  /* pin (A) { capacitance : 9; } in a comment is not read */
  cell (tbuf_1) {
    pin (A) {
      direction : input;
      capacitance : 0.002;
    }
    pin (X) {
      direction : output;
      timing () {
        related_pin : "A";
      }
    }
  }
  cell (tbuf_16) {
    pin (A) {
      direction : input;
      capacitance : 0.01;
    }
    pin (X) {
      direction : output;
    }
  }
  cell (tand_1) {
    pin (A) {
      direction : input;
      capacitance : 0.003;
    }
    pin (B) {
      direction : input;
      rise_capacitance : 0.0025;
      fall_capacitance : 0.003;
    }
    pin (X) {
      direction : output;
    }
  }
}
