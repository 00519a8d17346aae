module mrn_counters (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        event_group,
  input  logic [2:0]  event_paired,
  input  logic [2:0]  event_sync,
  input  logic [1:0]  event_replay,
  input  logic [1:0]  event_verdict,
  input  logic [1:0]  event_displaced,
  output logic [31:0] count_groups,
  output logic [31:0] count_paired,
  output logic [31:0] count_syncs,
  output logic [31:0] count_replays,
  output logic [31:0] count_verdicts,
  output logic [31:0] count_displaced
);

  logic [31:0] groups_total;
  logic [31:0] paired_total;
  logic [31:0] syncs_total;
  logic [31:0] replays_total;
  logic [31:0] verdicts_total;
  logic [31:0] displaced_total;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      groups_total <= '0;
      paired_total <= '0;
      syncs_total <= '0;
      replays_total <= '0;
      verdicts_total <= '0;
      displaced_total <= '0;
    end else begin
      groups_total <= groups_total + 32'(event_group);
      paired_total <= paired_total + 32'(event_paired);
      syncs_total <= syncs_total + 32'(event_sync);
      replays_total <= replays_total + 32'(event_replay);
      verdicts_total <= verdicts_total + 32'(event_verdict);
      displaced_total <= displaced_total + 32'(event_displaced);
    end
  end

  // every event flop trails the edge that it counts by one cycle, so the
  // pending event is added on the way out to make a read exact to that edge
  assign count_groups = groups_total + 32'(event_group);
  assign count_paired = paired_total + 32'(event_paired);
  assign count_syncs = syncs_total + 32'(event_sync);
  assign count_replays = replays_total + 32'(event_replay);
  assign count_verdicts = verdicts_total + 32'(event_verdict);
  assign count_displaced = displaced_total + 32'(event_displaced);

endmodule
