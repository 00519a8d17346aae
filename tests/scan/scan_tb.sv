`timescale 1ns/1ps

module scan_tb;

  `include "scan_ports.svh"

  // every compared bit has passed through every flop of its chain
  localparam int CYCLES = 2 * LONGEST + 64;

  bit pattern [CHAINS][CYCLES];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int compared;
  int failures;
  int high_outputs;

  // scan shift clock, 100 MHz
  initial clk = 1'b0;
  always #5 clk = ~clk;

  initial begin
    hold_inputs();
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    axi_clk_en = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    foreach (pattern[chain, cycle]) begin
      pattern[chain][cycle] = 1'($urandom);
    end

    // shift
    // each SDFHx1 has only QN, so a chain of odd length returns its input inverted.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[input_bit[chain]] = pattern[chain][cycle];
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int entered;
        entered = cycle + 1 - lengths[chain];
        if (entered >= 0) begin
          compared++;
          if (scan_out[output_bit[chain]] !== (pattern[chain][entered] ^ lengths[chain][0])) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = cycle + 1;
            end
            mismatches[chain]++;
          end
        end
      end
    end

    // outside test mode every scan_out is held low
    test_mode = 1'b0;
    for (int cycle = 0; cycle < 16; cycle++) begin
      if (cycle == 8) begin
        scan_en = 1'b0;
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[input_bit[chain]] = 1'($urandom);
      end
      @(posedge clk);
      @(negedge clk);
      for (int bit_index = 0; bit_index < $bits(scan_out); bit_index++) begin
        high_outputs += scan_out[bit_index] !== 1'b0;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] > 0) begin
        $display("FAIL scan.chain_%0d: %0d of %0d bits wrong at scan_out[%0d], first after edge %0d", chain,
                 mismatches[chain], CYCLES + 1 - lengths[chain], output_bit[chain], first_mismatch[chain]);
        failures++;
      end
    end
    $display("FIGURE scan_chains %0d", CHAINS);
    $display("FIGURE scan_bits_compared %0d", compared);
    $display("FIGURE scan_chains_wrong %0d", failures);
    $display("FIGURE scan_out_not_low_outside_test %0d", high_outputs);
    if (failures == 0 && compared > 0) begin
      $display("PASS scan.shift: %0d chains of up to %0d flops shifted %0d random bits each", CHAINS, LONGEST, CYCLES);
    end else begin
      $display("FAIL scan.shift: %0d of %0d chains wrong", failures, CHAINS);
    end
    if (high_outputs == 0) begin
      $display("PASS scan.test_mode_off: scan_out low in 16 cycles with test_mode 0");
    end else begin
      $display("FAIL scan.test_mode_off: %0d samples of scan_out bits not low with test_mode 0", high_outputs);
    end
    $display("scan: %0d cycles", CYCLES + 16);
    $finish;
  end

endmodule
