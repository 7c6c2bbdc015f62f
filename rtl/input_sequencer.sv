// ===========================================================================
// input_sequencer.sv : lane queues, round schedule and flags
// ===========================================================================

module input_sequencer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [191:0] ddc_data,
  input  logic [7:0]   ddc_valid,
  output logic [7:0]   underflow_set,
  output logic [7:0]   overflow_set,
  output logic         sample_valid,
  output logic         sample_first,
  output logic [2:0]   sample_port,
  output logic [4:0]   sample_branch,
  output logic [23:0]  sample_data
);

  // Lane 0's first sample is taken at the port at edge 0 and seen by the
  // schedule at edge 1. This start value puts round 0's lane 0 slot at edge
  // 15, which is port cycle D = 14. That is the smallest D at which a sample
  // delivered at any phase from 0 to 15 reaches its lane's slot in the same
  // round.
  localparam logic [3:0] ROUND_START = 4'd3;

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic [191:0] port_data;
  logic [7:0]   port_valid;

  always_ff @(posedge clk) begin
    port_data <= ddc_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= '0;
    end else begin
      port_valid <= ddc_valid;
    end
  end

  // ==========================================================================
  // Round schedule
  // ==========================================================================

  logic       started;
  logic       running;
  logic [3:0] round_cycle;
  logic [4:0] round_branch;
  logic       slot;
  logic [2:0] slot_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started      <= 1'b0;
      running      <= 1'b0;
      round_cycle  <= '0;
      round_branch <= '0;
    end else if (!started) begin
      if (port_valid[0]) begin
        started     <= 1'b1;
        round_cycle <= ROUND_START;
      end
    end else begin
      round_cycle <= round_cycle + 4'd1;
      if (round_cycle == 4'd15) begin
        running <= 1'b1;
      end
      if (running && round_cycle == 4'd15) begin
        round_branch <= round_branch + 5'd1;
      end
    end
  end

  assign slot      = running && !round_cycle[0];
  assign slot_lane = round_cycle[3:1];

  // ==========================================================================
  // Lane queues
  // ==========================================================================

  logic [23:0] head_data [8];
  logic [7:0]  head_present;

  for (genvar lane = 0; lane < 8; lane++) begin : queue
    logic        push;
    logic        pop;
    logic [1:0]  count;
    logic        armed;
    logic        head_load;
    logic        tail_load;
    logic        head_clk;
    logic        tail_clk;
    logic [23:0] head;
    logic [23:0] tail;

    assign push = port_valid[lane];
    assign pop  = slot && slot_lane == 3'(lane);

    // Occupancy and flags
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count                <= '0;
        armed                <= 1'b0;
        underflow_set[lane]  <= 1'b0;
        overflow_set[lane]   <= 1'b0;
      end else begin
        if (push && !pop && count != 2'd2) begin
          count <= count + 2'd1;
        end else if (pop && !push && count != 2'd0) begin
          count <= count - 2'd1;
        end else if (pop && push && count == 2'd0) begin
          count <= 2'd1;
        end
        if (push) begin
          armed <= 1'b1;
        end
        underflow_set[lane] <= pop && count == 2'd0 && armed;
        overflow_set[lane]  <= push && !pop && count == 2'd2;
      end
    end

    // Entries
    assign head_load = (push && count == 2'd0)
                     || (push && pop && count == 2'd1)
                     || (pop && count == 2'd2);
    assign tail_load = push && ((count == 2'd1 && !pop) || (count == 2'd2 && pop));

    clock_gate head_gate (
      .clk         (clk),
      .enable      (head_load),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    clock_gate tail_gate (
      .clk         (clk),
      .enable      (tail_load),
      .test_enable (scan_en),
      .gated_clk   (tail_clk)
    );

    always_ff @(posedge head_clk) begin
      head <= (count == 2'd2) ? tail : port_data[24*lane +: 24];
    end

    always_ff @(posedge tail_clk) begin
      tail <= port_data[24*lane +: 24];
    end

    assign head_data[lane]    = head;
    assign head_present[lane] = count != 2'd0;
  end

  // ==========================================================================
  // Sample register
  // ==========================================================================

  logic sample_clk;

  clock_gate sample_gate (
    .clk         (clk),
    .enable      (slot),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  // An empty or unarmed lane gives a zero sample
  always_ff @(posedge sample_clk) begin
    sample_data <= head_present[slot_lane] ? head_data[slot_lane] : '0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid  <= 1'b0;
      sample_first  <= 1'b0;
      sample_port   <= '0;
      sample_branch <= '0;
    end else begin
      sample_valid <= slot;
      if (slot) begin
        sample_first  <= slot_lane == 3'd0 && round_branch == 5'd0;
        sample_port   <= slot_lane;
        sample_branch <= round_branch;
      end
    end
  end

endmodule
