module mrn_store_file
  import mrn_pkg::SLOTS;
#(
  parameter int STORE_DEPTH = mrn_pkg::STORE_DEPTH
) (
  input  logic             clk,
  input  logic             core_rst,
  input  logic             flush_q,

  // released registers
  input  logic             rn_ready,
  input  logic [5:0]       rn_free_valid,
  input  logic [47:0]      rn_free_preg,

  // stage 3
  input  logic             s3_group,
  input  logic [5:0][5:0]  s3_store_rank,
  input  logic [5:0]       s3_load,
  input  logic [5:0][2:0]  s3_earlier_candidates,
  input  logic [2:0]       s3_candidate_total,
  input  logic [5:0][5:0]  s3_read_step,
  input  logic [5:0][3:0]  s3_base,
  input  logic [5:0][11:0] s3_epoch,
  input  logic [5:0][31:0] s3_offset,
  input  logic [5:0][7:0]  s3_data_preg,
  input  logic [15:0]      s3_wrap,
  output logic [5:0][5:0]  s3_csn,

  // stage 5
  output logic [5:0]       s5_paired,
  output logic [5:0][7:0]  s5_preg
);

  // one-hot write pointer, so that every write and read position is a rotation of it
  logic [STORE_DEPTH-1:0]       write_pointer;
  logic [5:0]                   sequence_number;
  logic [STORE_DEPTH-1:0]       entry_valid;
  logic [STORE_DEPTH-1:0][47:0] entry_key;
  logic [STORE_DEPTH-1:0][7:0]  entry_preg;

  function automatic logic [STORE_DEPTH-1:0] rotate(logic [STORE_DEPTH-1:0] value, int amount);
    return (value << amount) | (value >> (STORE_DEPTH - amount));
  endfunction

  // csn counts modulo 64 for every depth, so it is kept apart from the pointer
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      s3_csn[i] = sequence_number + 6'(s3_earlier_candidates[i]);
    end
  end

  // write positions of the candidate stores
  logic [5:0][STORE_DEPTH-1:0] write_hit;
  logic [STORE_DEPTH-1:0]      write_place;
  logic [5:0]                  rank;
  logic [STORE_DEPTH-1:0]      pointer_next;

  always_comb begin
    write_place = '0;
    rank = '0;
    for (int i = 0; i < SLOTS; i++) begin
      write_place = '0;
      rank = s3_store_rank[i];
      for (int k = 0; k < SLOTS; k++) begin
        write_place = write_place | (rank[k] ? rotate(write_pointer, k) : '0);
      end
      write_hit[i] = write_place;
    end

    pointer_next = '0;
    for (int t = 0; t <= SLOTS; t++) begin
      pointer_next = pointer_next | (s3_candidate_total == 3'(t) ? rotate(write_pointer, t) : '0);
    end
  end

  // released registers, taken whenever rn_ready is high
  logic [5:0]      free_valid_q;
  logic [5:0][7:0] free_preg_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      free_valid_q <= '0;
    end else begin
      free_valid_q <= rn_ready ? rn_free_valid : 6'b0;
    end
  end

  always_ff @(posedge clk) begin
    free_preg_q <= rn_free_preg;
  end

  // entries that hold a register released at the last edge
  logic [STORE_DEPTH-1:0] entry_released;

  always_comb begin
    for (int e = 0; e < STORE_DEPTH; e++) begin
      entry_released[e] = 1'b0;
      for (int lane = 0; lane < SLOTS; lane++) begin
        entry_released[e] = entry_released[e] || (free_valid_q[lane] && entry_preg[e] == free_preg_q[lane]);
      end
    end
  end

  // entry writes, epoch wrap and release invalidation
  logic [STORE_DEPTH-1:0]       entry_write;
  logic [STORE_DEPTH-1:0]       written_valid;
  logic [STORE_DEPTH-1:0][47:0] written_key;
  logic [STORE_DEPTH-1:0][7:0]  written_preg;
  logic [STORE_DEPTH-1:0]       kept_valid;
  logic [5:0][47:0]             slot_key;
  logic [STORE_DEPTH-1:0]       slot_hit;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_key[i] = {s3_base[i], s3_epoch[i], s3_offset[i]};
    end

    entry_write = '0;
    written_valid = '0;
    written_key = '0;
    written_preg = '0;
    slot_hit = '0;
    for (int i = 0; i < SLOTS; i++) begin
      slot_hit = write_hit[i];
      for (int e = 0; e < STORE_DEPTH; e++) begin
        entry_write[e] = entry_write[e] || slot_hit[e];
        written_valid[e] = written_valid[e] || (slot_hit[e] && !s3_wrap[s3_base[i]]);
        written_key[e] = written_key[e] | (slot_hit[e] ? slot_key[i] : 48'd0);
        written_preg[e] = written_preg[e] | (slot_hit[e] ? s3_data_preg[i] : 8'd0);
      end
    end

    for (int e = 0; e < STORE_DEPTH; e++) begin
      kept_valid[e] = entry_valid[e] && !s3_wrap[4'(entry_key[e] >> 44)] && !entry_released[e];
    end
  end

  // a killed group may still write key and data, because the flush clears every valid bit at the same edge
  always_ff @(posedge clk) begin
    if (core_rst) begin
      entry_valid <= '0;
      write_pointer <= STORE_DEPTH'(1);
      sequence_number <= '0;
    end else if (flush_q) begin
      entry_valid <= '0;
    end else begin
      for (int e = 0; e < STORE_DEPTH; e++) begin
        entry_valid[e] <= entry_write[e] ? written_valid[e] : kept_valid[e];
      end
      if (s3_group) begin
        write_pointer <= pointer_next;
        sequence_number <= sequence_number + 6'(s3_candidate_total);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < STORE_DEPTH; e++) begin
      if (entry_write[e]) begin
        entry_key[e] <= written_key[e];
        entry_preg[e] <= written_preg[e];
      end
    end
  end

  // read position, the pointer rotated by (k - 1 - d) modulo the depth
  logic [5:0][STORE_DEPTH-1:0] read_select;
  logic [STORE_DEPTH-1:0]      read_place;
  logic [5:0]                  step;

  always_comb begin
    read_place = '0;
    step = '0;
    for (int i = 0; i < SLOTS; i++) begin
      read_place = write_pointer;
      step = s3_read_step[i];
      for (int j = 0; j < 6; j++) begin
        if (step[j]) begin
          read_place = rotate(read_place, (1 << j) % STORE_DEPTH);
        end
      end
      read_select[i] = s3_group && s3_load[i] ? read_place : '0;
    end
  end

  // stage 4
  logic [5:0][STORE_DEPTH-1:0] s4_read_select;
  logic [5:0][47:0]            s4_key;

  always_ff @(posedge clk) begin
    s4_read_select <= read_select;
    for (int i = 0; i < SLOTS; i++) begin
      s4_key[i] <= {s3_base[i], s3_epoch[i], s3_offset[i]};
    end
  end

  logic [5:0]             read_valid;
  logic [5:0][47:0]       read_key;
  logic [5:0][7:0]        read_preg;
  logic [STORE_DEPTH-1:0] select;

  // an entry released at the last edge is still valid until the next one, so the
  // read drops it here
  always_comb begin
    select = '0;
    for (int i = 0; i < SLOTS; i++) begin
      select = s4_read_select[i];
      read_valid[i] = |(select & entry_valid & ~entry_released);
      read_key[i] = '0;
      read_preg[i] = '0;
      for (int e = 0; e < STORE_DEPTH; e++) begin
        read_key[i] = read_key[i] | (select[e] ? entry_key[e] : 48'd0);
        read_preg[i] = read_preg[i] | (select[e] ? entry_preg[e] : 8'd0);
      end
    end
  end

  // stage 5
  logic [5:0]       s5_read_valid;
  logic [5:0][47:0] s5_read_key;
  logic [5:0][7:0]  s5_read_preg;
  logic [5:0][47:0] s5_key;

  always_ff @(posedge clk) begin
    s5_read_valid <= read_valid;
    s5_read_key <= read_key;
    s5_read_preg <= read_preg;
    s5_key <= s4_key;
  end

  // releases of the last edge and of the coming one
  // the coming edge is compared straight from the pins, so that no override
  // names a register released at the edge that sends it
  logic [5:0] s5_released;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      s5_released[i] = 1'b0;
      for (int lane = 0; lane < SLOTS; lane++) begin
        s5_released[i] = s5_released[i] || (free_valid_q[lane] && s5_read_preg[i] == free_preg_q[lane]);
        s5_released[i] = s5_released[i] || (rn_ready && rn_free_valid[lane] && s5_read_preg[i] == rn_free_preg[8 * lane +: 8]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      s5_paired[i] = s5_read_valid[i] && s5_read_key[i] == s5_key[i] && !s5_released[i];
      s5_preg[i] = s5_paired[i] ? s5_read_preg[i] : 8'd0;
    end
  end

endmodule
