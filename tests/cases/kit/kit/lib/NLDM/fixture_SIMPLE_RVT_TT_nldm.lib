library (fixture_SIMPLE_RVT_TT) {
  delay_model : table_lookup;
  cell (INVxp33_ASAP7_75t_R) {
    area : 0.1;
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "!A";
    }
  }
  cell (INVx1_ASAP7_75t_R) {
    area : 0.1;
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(!A)";
    }
  }
  cell (NAND2x1_ASAP7_75t_R) {
    area : 0.1;
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "!(A B)";
    }
  }
  cell (XOR2xp5_ASAP7_75t_R) {
    area : 0.1;
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(A * !B) + (!A * B)";
    }
  }
  cell (XOR2x1_ASAP7_75t_R) {
    area : 0.1;
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "A ^ B";
    }
  }
  cell (XNOR2x1_ASAP7_75t_R) {
    area : 0.1;
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(A*B)+(A'*B')";
    }
  }
}
