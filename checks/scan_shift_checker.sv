`timescale 1ns/1ps

module scan_shift_checker #(
  parameter CHAINS = 4,
  parameter PATTERN_BITS = 256
) (
  output logic              shift_clk,
  output logic [CHAINS-1:0] chain_in,
  input  logic [CHAINS-1:0] chain_out
);

  int    length [CHAINS];
  int    inverting [CHAINS];
  bit    traced [CHAINS];
  string name [CHAINS];
  logic  applied [CHAINS][$];
  logic  observed [CHAINS][$];

  // the pattern appears after some other count, if it appears at all
  function automatic string where_found(int chain);
    for (int cycles = 1; cycles <= observed[chain].size() - 64; cycles++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit found = 1;
        for (int bit_index = 0; bit_index < 64 && found; bit_index++) begin
          if (observed[chain][cycles - 1 + bit_index] !== (applied[chain][bit_index] ^ 1'(polarity))) begin
            found = 0;
          end
        end
        if (found) begin
          return $sformatf("the pattern appears after %0d cycles, %sinverted", cycles, polarity ? "" : "not ");
        end
      end
    end
    return "the pattern never appears";
  endfunction

  initial begin
    int cycles;
    int failures;
    logic [14:0] lfsr [CHAINS];

    shift_clk = 1'b0;
    chain_in = '0;
    cycles = 0;
    failures = 0;

    // lengths and polarities counted from the netlist
    for (int chain = 0; chain < CHAINS; chain++) begin
      name[chain] = $sformatf("%0d", chain);
      void'($value$plusargs($sformatf("name%0d=%%s", chain), name[chain]));
      traced[chain] = $value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) &&
                      $value$plusargs($sformatf("invert%0d=%%d", chain), inverting[chain]);
      if (!traced[chain]) begin
        length[chain] = 0;
      end
      if (length[chain] + PATTERN_BITS > cycles) begin
        cycles = length[chain] + PATTERN_BITS;
      end
      lfsr[chain] = 15'(chain * 1237 + 1);
    end

    // shift: drive 1 ns into the cycle, rise at 5 ns, sample at 9 ns
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #1.0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][13:0], lfsr[chain][14] ^ lfsr[chain][13]};
        chain_in[chain] = lfsr[chain][0];
        applied[chain].push_back(lfsr[chain][0]);
      end
      #4.0;
      shift_clk = 1'b1;
      #4.0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain].push_back(chain_out[chain]);
      end
      #1.0;
      shift_clk = 1'b0;
    end

    // bit b applied before the first edge leaves the chain after length edges
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int first_wrong;
      if (!traced[chain]) begin
        $display("SCAN FAIL chain %s: no length from the netlist, %s", name[chain], where_found(chain));
        failures++;
        continue;
      end
      wrong = 0;
      first_wrong = -1;
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        if (observed[chain][length[chain] - 1 + bit_index] !== (applied[chain][bit_index] ^ 1'(inverting[chain]))) begin
          wrong++;
          if (first_wrong < 0) begin
            first_wrong = bit_index;
          end
        end
      end
      if (wrong == 0) begin
        $display("SCAN PASS chain %s: %0d cycles, %sinverting, %0d bits", name[chain], length[chain],
                 inverting[chain] ? "" : "not ", PATTERN_BITS);
      end else begin
        $display("SCAN FAIL chain %s: %0d of %0d bits wrong after %0d cycles, first bit %0d reads %b, %s",
                 name[chain], wrong, PATTERN_BITS, length[chain], first_wrong,
                 observed[chain][length[chain] - 1 + first_wrong], where_found(chain));
        failures++;
      end
    end

    if (failures > 0) begin
      $error("%0d of %0d chains failed", failures, CHAINS);
    end
    $finish;
  end

endmodule
