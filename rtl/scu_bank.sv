// Combining bank

module scu_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  input  logic         ctl_flush,
  input  logic [2:0]   req_op,
  input  logic [51:0]  req_key,
  input  logic [63:0]  req_operand,
  output logic         req_credit,
  input  logic         ctl_age_tick,
  input  logic         evict_grant,
  output logic         evict_valid,
  output logic [2:0]   evict_op,
  output logic [51:0]  evict_key,
  output logic [63:0]  evict_operand,
  output logic         stat_busy,
  output logic         stat_flush_done,
  output logic         stat_fold,
  output logic         stat_evict_full,
  output logic         stat_evict_mismatch,
  output logic         stat_evict_age,
  output logic         stat_evict_flush,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  import scu_bank_pkg::*;

  // Accept two or four ways
  if (WAYS != 2 && WAYS != 4) begin : way_count_check
    $error("scu_bank supports 2 or 4 ways, not %0d", WAYS);
  end

  logic         reset_n_q;
  logic         reset;
  logic         grant_q;
  logic         tick_q;
  logic         root_enable;
  logic         root_clock;

  logic         next_valid;
  logic         next_marker;
  logic [2:0]   next_op;
  logic [51:0]  next_key;
  logic [63:0]  next_operand;
  logic         input_holding;
  logic         take;

  logic         room;
  logic         take_marker;
  logic         start_element;
  logic         start_age_sweep;
  logic         start_flush_sweep;
  logic         pipeline_empty;

  logic         flush_busy;
  logic         scan_ready;
  logic [6:0]   scan_set;
  logic         flush_finished;
  logic         aged_any;
  logic         age_pending;
  logic         age_forced;
  logic [6:0]   age_set;

  logic         macro_read_enable;
  logic [6:0]   macro_read_set;
  logic [WAYS-1:0][63:0] key_read_word;
  logic [WAYS-1:0][63:0] data_read_word;
  logic [WAYS-1:0] key_write_enable;
  logic [WAYS-1:0] data_write_enable;
  logic [6:0]   macro_write_set;
  logic [63:0]  key_write_word;
  logic [63:0]  data_write_word;

  logic [6:0]   state_read_set;
  logic [WAYS-1:0] state_valid;
  logic [PLRU_BITS-1:0] state_plru;
  logic [WAYS-1:0] state_aged;
  logic         update_enable;
  logic [6:0]   update_set;
  logic [WAYS-1:0] update_valid;
  logic [PLRU_BITS-1:0] update_plru;
  logic         touch_enable;
  logic [WAY_BITS-1:0] touch_way;
  logic [128*WAYS-1:0] valid_all;
  logic [127:0] set_valid;
  logic [127:0] aged_set;

  logic         victim_push;
  logic [2:0]   victim_op;
  logic [51:0]  victim_key;
  logic [63:0]  victim_data;
  logic [3:0]   victim_count;
  logic         fold_event;
  logic         evict_full_event;
  logic         evict_mismatch_event;
  logic         evict_age_event;
  logic         evict_flush_event;

  logic         issue_valid;
  logic         read_valid;
  logic         decide_valid;
  logic         write_valid;

  // Register the spine's reset once more
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  assign reset = !reset_n_q;

  // Capture the grant and the age tick on the free clock
  always_ff @(posedge clk) begin
    if (reset) begin
      grant_q <= 1'b0;
      tick_q <= 1'b0;
    end else begin
      grant_q <= evict_grant;
      tick_q <= ctl_age_tick;
    end
  end

  // Run the root branch only while something is arriving, in flight or held.
  // The reset term lets a synchronous reset reach every flop behind the gate.
  assign root_enable = reset || req_valid || input_holding || issue_valid || read_valid || decide_valid || write_valid
                       || victim_count != 4'd0 || tick_q || flush_busy || age_pending || aged_any;

  scu_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clk   (root_clock)
  );

  scu_bank_input u_input (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .req_valid    (req_valid),
    .req_marker   (ctl_flush),
    .req_op       (req_op),
    .req_key      (req_key),
    .req_operand  (req_operand),
    .req_credit   (req_credit),
    .take         (take),
    .next_valid   (next_valid),
    .next_marker  (next_marker),
    .next_op      (next_op),
    .next_key     (next_key),
    .next_operand (next_operand),
    .holding      (input_holding)
  );

  // Issue only while the victim queue has an entry for every op in flight
  assign room = victim_count + {3'b000, issue_valid} + {3'b000, read_valid} + {3'b000, decide_valid} < 4'd8;
  assign pipeline_empty = !issue_valid && !read_valid && !decide_valid;

  // Flush sweeps first, then a marker, a sweep that has waited, an element, and
  // an age sweep in a cycle without an element
  assign start_flush_sweep = scan_ready && room;
  assign take_marker = !flush_busy && next_valid && next_marker;
  assign start_element = !flush_busy && next_valid && !next_marker && room && !age_forced;
  assign start_age_sweep = !flush_busy && age_pending && room && !take_marker && !start_element;
  assign take = take_marker || start_element;

  scu_bank_sweep u_sweep (
    .clk            (root_clock),
    .reset          (reset),
    .set_valid      (set_valid),
    .aged_set       (aged_set),
    .valid_all      (valid_all),
    .pipeline_empty (pipeline_empty),
    .queue_empty    (victim_count == 4'd0),
    .marker_taken   (take_marker),
    .flush_issued   (start_flush_sweep),
    .age_issued     (start_age_sweep),
    .flush_busy     (flush_busy),
    .scan_ready     (scan_ready),
    .scan_set       (scan_set),
    .flush_finished (flush_finished),
    .aged_any       (aged_any),
    .age_pending    (age_pending),
    .age_forced     (age_forced),
    .age_set        (age_set)
  );

  scu_bank_pipeline u_pipeline (
    .clk                  (root_clock),
    .reset                (reset),
    .start_element        (start_element),
    .start_sweep          (start_flush_sweep || start_age_sweep),
    .start_flush          (scan_ready),
    .start_set            (scan_ready ? scan_set : age_set),
    .next_op              (next_op),
    .next_key             (next_key),
    .next_operand         (next_operand),
    .macro_read_enable    (macro_read_enable),
    .macro_read_set       (macro_read_set),
    .key_read_word        (key_read_word),
    .data_read_word       (data_read_word),
    .key_write_enable     (key_write_enable),
    .data_write_enable    (data_write_enable),
    .macro_write_set      (macro_write_set),
    .key_write_word       (key_write_word),
    .data_write_word      (data_write_word),
    .state_read_set       (state_read_set),
    .state_valid          (state_valid),
    .state_plru           (state_plru),
    .state_aged           (state_aged),
    .update_enable        (update_enable),
    .update_set           (update_set),
    .update_valid         (update_valid),
    .update_plru          (update_plru),
    .touch_enable         (touch_enable),
    .touch_way            (touch_way),
    .victim_push          (victim_push),
    .victim_op            (victim_op),
    .victim_key           (victim_key),
    .victim_data          (victim_data),
    .fold_event           (fold_event),
    .evict_full_event     (evict_full_event),
    .evict_mismatch_event (evict_mismatch_event),
    .evict_age_event      (evict_age_event),
    .evict_flush_event    (evict_flush_event),
    .issue_valid          (issue_valid),
    .read_valid           (read_valid),
    .decide_valid         (decide_valid),
    .write_valid          (write_valid)
  );

  // Key and data macros of each way
  for (genvar w = 0; w < WAYS; w++) begin : way
    scu_sram_128x64 u_key_sram (
      .clk          (root_clock),
      .read_enable  (macro_read_enable),
      .read_addr    (macro_read_set),
      .read_data    (key_read_word[w]),
      .write_enable (key_write_enable[w]),
      .write_addr   (macro_write_set),
      .write_data   (key_write_word)
    );

    scu_sram_128x64 u_data_sram (
      .clk          (root_clock),
      .read_enable  (macro_read_enable),
      .read_addr    (macro_read_set),
      .read_data    (data_read_word[w]),
      .write_enable (data_write_enable[w]),
      .write_addr   (macro_write_set),
      .write_data   (data_write_word)
    );
  end

  scu_bank_state u_state (
    .clk           (root_clock),
    .reset         (reset),
    .scan_en       (scan_en),
    .tick          (tick_q),
    .update_enable (update_enable),
    .update_set    (update_set),
    .update_valid  (update_valid),
    .update_plru   (update_plru),
    .touch_enable  (touch_enable),
    .touch_way     (touch_way),
    .read_set      (state_read_set),
    .read_valid    (state_valid),
    .read_plru     (state_plru),
    .read_aged     (state_aged),
    .valid_all     (valid_all),
    .set_valid     (set_valid),
    .aged_set      (aged_set)
  );

  scu_bank_victim u_victim (
    .free_clock    (clk),
    .root_clock    (root_clock),
    .reset         (reset),
    .scan_en       (scan_en),
    .push          (victim_push),
    .push_op       (victim_op),
    .push_key      (victim_key),
    .push_data     (victim_data),
    .count         (victim_count),
    .grant         (grant_q),
    .evict_valid   (evict_valid),
    .evict_op      (evict_op),
    .evict_key     (evict_key),
    .evict_operand (evict_operand)
  );

  // Status pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      stat_busy <= 1'b0;
      stat_flush_done <= 1'b0;
      stat_fold <= 1'b0;
      stat_evict_full <= 1'b0;
      stat_evict_mismatch <= 1'b0;
      stat_evict_age <= 1'b0;
      stat_evict_flush <= 1'b0;
    end else begin
      stat_busy <= input_holding || issue_valid || read_valid || decide_valid || write_valid || (|set_valid) || victim_count != 4'd0;
      stat_flush_done <= flush_finished;
      stat_fold <= fold_event;
      stat_evict_full <= evict_full_event;
      stat_evict_mismatch <= evict_mismatch_event;
      stat_evict_age <= evict_age_event;
      stat_evict_flush <= evict_flush_event;
    end
  end

  // Scan chains are stitched by the flow
  assign scan_out = 4'b0000;

endmodule
