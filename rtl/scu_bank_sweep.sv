// Bank age and flush sweeps

module scu_bank_sweep
  import scu_bank_pkg::*;
(
  input  logic          clk,
  input  logic          reset,

  input  logic [127:0]  set_valid,
  input  logic [127:0]  aged_set,
  input  logic [128*WAYS-1:0] valid_all,
  input  logic          pipeline_empty,
  input  logic          queue_empty,

  input  logic          marker_taken,
  input  logic          flush_issued,
  input  logic          age_issued,

  output logic          flush_busy,
  output logic          scan_ready,
  output logic [6:0]    scan_set,
  output logic          flush_finished,
  output logic          aged_any,
  output logic          age_pending,
  output logic          age_forced,
  output logic [6:0]    age_set
);

  localparam logic [1:0] FLUSH_IDLE = 2'd0;
  localparam logic [1:0] FLUSH_DRAIN = 2'd1;
  localparam logic [1:0] FLUSH_SCAN = 2'd2;
  localparam logic [1:0] FLUSH_FINISH = 2'd3;

  logic [1:0]   flush_state;
  logic [127:0] pending;
  logic [127:0] aged_q;
  logic [WAYS-1:0] scan_mask;
  logic [WAYS-1:0] scan_rest;
  logic         scan_load;
  logic [127:0] candidates;
  logic [15:0]  group_any;
  logic [15:0]  group_first;
  logic [3:0]   group_index;
  logic [7:0]   group_candidates;
  logic [8*WAYS-1:0] group_valid;
  logic [7:0]   set_first;
  logic [2:0]   set_index;
  logic [127:0] found_onehot;
  logic         found_any;
  logic [6:0]   found_set;
  logic [WAYS-1:0] found_valid;
  logic [6:0]   age_wait;

  assign flush_busy = flush_state != FLUSH_IDLE;
  assign scan_ready = flush_state == FLUSH_SCAN && scan_mask != '0;
  assign flush_finished = flush_state == FLUSH_FINISH && pipeline_empty && queue_empty;
  assign aged_any = |aged_set;

  // Search registered copies of the sets a flush has still to visit, or of the
  // sets with an aged entry, so that the search starts next to its own flops
  assign candidates = flush_busy ? pending : aged_q;

  // Find the lowest candidate in two levels, first among 16 groups of 8 sets
  for (genvar g = 0; g < 16; g++) begin : group_search
    assign group_any[g] = |candidates[8*g +: 8];
    if (g == 0) begin : first
      assign group_first[g] = group_any[g];
    end else begin : later
      assign group_first[g] = group_any[g] && !(|group_any[g-1:0]);
    end
  end

  assign found_any = |group_any;

  always_comb begin
    group_index = 4'd0;
    group_candidates = 8'd0;
    group_valid = '0;
    for (int g = 0; g < 16; g++) begin
      group_index = group_index | (group_first[g] ? 4'(g) : 4'd0);
      group_candidates = group_candidates | (group_first[g] ? candidates[8*g +: 8] : 8'd0);
      group_valid = group_valid | (group_first[g] ? valid_all[8*WAYS*g +: 8*WAYS] : '0);
    end
  end

  // Then among the 8 sets of the group found
  for (genvar i = 0; i < 8; i++) begin : set_search
    if (i == 0) begin : first
      assign set_first[i] = group_candidates[i];
    end else begin : later
      assign set_first[i] = group_candidates[i] && !(|group_candidates[i-1:0]);
    end
  end

  always_comb begin
    set_index = 3'd0;
    found_valid = '0;
    for (int i = 0; i < 8; i++) begin
      set_index = set_index | (set_first[i] ? 3'(i) : 3'd0);
      found_valid = found_valid | (set_first[i] ? group_valid[WAYS*i +: WAYS] : '0);
    end
  end

  assign found_set = {group_index, set_index};

  for (genvar s = 0; s < 128; s++) begin : found_decode
    assign found_onehot[s] = group_first[s / 8] && set_first[s % 8];
  end

  // Drop the lowest way, which the sweep just issued will evict
  assign scan_rest = scan_mask & (scan_mask - WAYS'(1));

  // Move to the next set once the ways of this one are all issued
  assign scan_load = flush_state == FLUSH_SCAN && (scan_mask == '0 || (flush_issued && scan_rest == '0));

  // Step the flush through drain, scan and the wait for the last victim
  always_ff @(posedge clk) begin
    if (reset) begin
      flush_state <= FLUSH_IDLE;
    end else begin
      case (flush_state)
        FLUSH_IDLE: begin
          if (marker_taken) begin
            flush_state <= FLUSH_DRAIN;
          end
        end
        FLUSH_DRAIN: begin
          if (pipeline_empty) begin
            flush_state <= FLUSH_SCAN;
          end
        end
        FLUSH_SCAN: begin
          if (scan_load && !found_any) begin
            flush_state <= FLUSH_FINISH;
          end
        end
        default: begin
          if (flush_finished) begin
            flush_state <= FLUSH_IDLE;
          end
        end
      endcase
    end
  end

  // Take the sets to visit once the elements ahead of the marker have updated them
  always_ff @(posedge clk) begin
    if (flush_state == FLUSH_DRAIN) begin
      pending <= set_valid;
      scan_mask <= '0;
    end else if (scan_load) begin
      pending <= pending & ~found_onehot;
      scan_set <= found_set;
      scan_mask <= found_valid;
    end else if (flush_issued) begin
      scan_mask <= scan_rest;
    end
  end

  // Offer the lowest set with an aged entry and count how long it waits
  always_ff @(posedge clk) begin
    aged_q <= aged_set;
  end

  assign age_pending = !flush_busy && found_any;
  assign age_set = found_set;

  always_ff @(posedge clk) begin
    if (reset) begin
      age_wait <= 7'd0;
    end else if (age_issued || !age_pending) begin
      age_wait <= 7'd0;
    end else if (age_wait != 7'd64) begin
      age_wait <= age_wait + 7'd1;
    end
  end

  assign age_forced = age_pending && age_wait == 7'd64;

endmodule
