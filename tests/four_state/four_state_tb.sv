`timescale 1ns/1ps

module four_state_tb;

  // output classes
  // edge p is the second clk edge after rst_n falls, and edge b the second
  // clk_axi edge after axi_rst_n falls. rn_ready and ls_vd_ready must be known
  // from just after edge p, the AXI ready and valid outputs from just after
  // edge b, and every other control output from one edge later, to the end of
  // the run. a reset held low from power-on counts from the first edge.
  localparam int CORE_READY = 0;
  localparam int CORE = 1;
  localparam int AXI_READY = 2;
  localparam int AXI = 3;

  `include "ports.svh"

  string class_names [4] = '{"core_ready", "core", "axi_ready", "axi"};
  bit checked [4];
  int known_from [4] = '{0, 1, 0, 1};
  int reset_edge [4];
  int last_unknown [4] = '{-1, -1, -1, -1};
  int edges;
  int core_low_edges;
  int axi_low_edges;
  bit axi_edge_next;
  int unknown;
  int failures;
  string phase;
  int active [CONTROLS];
  string control_names [CONTROLS];

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // edges in reset
  // clk_axi rises at the clk edges that follow a cycle with axi_clk_en high,
  // so its edges are counted here from the driven phase.
  always @(posedge clk) begin
    edges++;
    core_low_edges = rst_n ? 0 : core_low_edges + 1;
    if (axi_edge_next) begin
      axi_low_edges = axi_rst_n ? 0 : axi_low_edges + 1;
    end
    axi_edge_next = axi_clk_en;
    for (int group = 0; group < 4; group++) begin
      int low_edges;
      low_edges = group < AXI_READY ? core_low_edges : axi_low_edges;
      if (!checked[group] && low_edges == 2 + known_from[group]) begin
        checked[group] = 1;
        reset_edge[group] = edges - known_from[group];
      end
    end
  end

  function automatic void sample(int index, string name, bit is_unknown, bit is_active, int group);
    control_names[index] = name;
    active[index] += is_active;
    if (is_unknown) begin
      last_unknown[group] = edges;
      if (checked[group]) begin
        unknown++;
        if (unknown <= 20) begin
          $display("unknown %s in %s, %0d edges after the reset edge", name, phase, edges - reset_edge[group]);
        end
      end
    end
  endfunction

  // outputs are sampled and inputs changed at the falling edge
  always @(negedge clk) begin
    sample_outputs();
    drive_inputs();
    rn_flush = $urandom_range(31) == 0;
    axi_awaddr = 4 * $urandom_range(15);
    axi_araddr = 4 * $urandom_range(15);

    // few fetch addresses, so that verdicts train the sets that fetch reads
    fb_addr = 42'($urandom_range(3));
    ls_vd_load_addr = {42'($urandom_range(3)), 42'($urandom_range(3))};
    ls_vd_store_addr = {42'($urandom_range(3)), 42'($urandom_range(3))};

    // few keys and rare register writes, so that loads can meet their stores
    for (int slot = 0; slot < 6; slot++) begin
      rn_base[4 * slot +: 4] = 4'($urandom_range(1));
      rn_disp[32 * slot +: 32] = 32'(4 * $urandom_range(3));
      rn_dest_valid[slot] = $urandom_range(15) == 0;
    end
    axi_clk_en = !axi_clk_en;
  end

  task automatic finish_phase(string name);
    $display("FIGURE four_state_unknown_%s %0d", name, unknown);
    if (unknown == 0) begin
      $display("PASS four_state.%s: every control output known", name);
    end else begin
      $display("FAIL four_state.%s: %0d unknown samples of control outputs", name, unknown);
      failures++;
    end
    unknown = 0;
  endtask

  initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    axi_clk_en = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // power-on with both resets, then traffic through the macro clear
    phase = "power_on";
    repeat (12) @(posedge clk);
    #2;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (500) @(posedge clk);
    foreach (checked[group]) begin
      if (!checked[group]) begin
        $display("FAIL four_state.power_on: the %s reset edge was never reached", class_names[group]);
        failures++;
      end else begin
        $display("FIGURE four_state_%s_known_from_edge %0d", class_names[group], last_unknown[group] + 1);
        $display("four_state: %s outputs checked from edge %0d, the reset edge %0d plus %0d", class_names[group],
                 reset_edge[group] + known_from[group], reset_edge[group], known_from[group]);
      end
    end
    finish_phase(phase);

    // core reset alone, in mid-traffic
    phase = "core_reset";
    #2;
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #2;
    rst_n = 1'b1;
    repeat (400) @(posedge clk);
    finish_phase(phase);

    // axi reset alone, in mid-traffic
    phase = "axi_reset";
    #2;
    axi_rst_n = 1'b0;
    repeat (9) @(posedge clk);
    #2;
    axi_rst_n = 1'b1;
    repeat (200) @(posedge clk);
    finish_phase(phase);

    // activity, to show that the stimulus reached each output
    foreach (active[index]) begin
      $display("four_state: %s high in %0d samples", control_names[index], active[index]);
    end
    $display("four_state: %0d edges, %0d failures", edges, failures);
    $finish;
  end

endmodule
