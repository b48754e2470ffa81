// Bank valid, pseudo-LRU and age arrays

module scu_bank_state
  import scu_bank_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,
  input  logic          tick,

  input  logic          update_enable,
  input  logic [6:0]    update_set,
  input  logic [WAYS-1:0] update_valid,
  input  logic [PLRU_BITS-1:0] update_plru,
  input  logic          touch_enable,
  input  logic [WAY_BITS-1:0] touch_way,

  input  logic [6:0]    read_set,
  output logic [WAYS-1:0] read_valid,
  output logic [PLRU_BITS-1:0] read_plru,
  output logic [WAYS-1:0] read_aged,

  output logic [128*WAYS-1:0] valid_all,
  output logic [127:0]  set_valid,
  output logic [127:0]  aged_set
);

  localparam int SETS = 128;
  localparam int GROUPS = 16;
  localparam int GROUP_SETS = SETS / GROUPS;

  wire  [WAYS-1:0] valid_array [SETS];
  wire  [PLRU_BITS-1:0] plru_array [SETS];
  wire  [2*WAYS-1:0] age_array [SETS];
  logic [WAYS-1:0] aged_array [SETS];
  logic [SETS-1:0] set_write;
  logic [WAYS-1:0] touch;
  logic [GROUPS-1:0] group_clock;

  assign touch = touch_enable ? (WAYS'(1) << touch_way) : '0;

  // Open a group for its own updates and for every age tick
  for (genvar g = 0; g < GROUPS; g++) begin : group
    logic [WAYS-1:0] valid_bits [GROUP_SETS];
    logic [PLRU_BITS-1:0] plru_bits [GROUP_SETS];
    logic [2*WAYS-1:0] age_bits [GROUP_SETS];

    scu_clock_gate u_gate (
      .clk         (clk),
      .enable      ((update_enable && update_set[6:3] == 4'(g)) || tick || reset),
      .test_enable (scan_en),
      .gated_clk   (group_clock[g])
    );

    for (genvar i = 0; i < GROUP_SETS; i++) begin : set
      localparam int S = g * GROUP_SETS + i;

      assign set_write[S] = update_enable && update_set == 7'(S);

      always_ff @(posedge group_clock[g]) begin
        if (reset) begin
          valid_bits[i] <= '0;
        end else if (set_write[S]) begin
          valid_bits[i] <= update_valid;
        end
      end

      always_ff @(posedge group_clock[g]) begin
        if (set_write[S]) begin
          plru_bits[i] <= update_plru;
        end
      end

      // Clear the age of a touched entry, else count ticks up to 3
      always_ff @(posedge group_clock[g]) begin
        for (int w = 0; w < WAYS; w++) begin
          if (set_write[S] && touch[w]) begin
            age_bits[i][2*w +: 2] <= 2'd0;
          end else if (tick && age_bits[i][2*w +: 2] != 2'd3) begin
            age_bits[i][2*w +: 2] <= age_bits[i][2*w +: 2] + 2'd1;
          end
        end
      end

      assign valid_array[S] = valid_bits[i];
      assign plru_array[S] = plru_bits[i];
      assign age_array[S] = age_bits[i];
    end
  end

  // Summarise each set for the sweep engine
  for (genvar s = 0; s < SETS; s++) begin : summary
    for (genvar w = 0; w < WAYS; w++) begin : way
      assign aged_array[s][w] = age_array[s][2*w +: 2] == 2'd3;
    end

    assign valid_all[WAYS*s +: WAYS] = valid_array[s];
    assign set_valid[s] = |valid_array[s];
    assign aged_set[s] = |(valid_array[s] & aged_array[s]);
  end

  // Read the set of the operation in the read stage
  assign read_valid = valid_array[read_set];
  assign read_plru = plru_array[read_set];
  assign read_aged = aged_array[read_set];

endmodule
