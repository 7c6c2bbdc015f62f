// ===========================================================================
// scan_shift_tb.sv : pattern flush through every scan chain
// ===========================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS   = 16;
  localparam real PERIOD   = 40.0;
  localparam int  COMPARED = 256;

  // ===========================================================================
  // Device
  // ===========================================================================

  logic         clk;
  logic         rst_n;
  logic         reg_clk;
  logic         reg_rst_n;
  logic [191:0] ddc_data;
  logic [7:0]   ddc_valid;
  logic [25:0]  out_data;
  logic [2:0]   out_port;
  logic [4:0]   out_slot;
  logic         out_frame;
  logic         out_valid;
  logic [209:0] dl_in;
  logic [209:0] dl_out;
  logic         hop_strobe;
  logic         reg_req;
  logic         reg_wr;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  hymettus_cbf dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .ddc_data   (ddc_data),
    .ddc_valid  (ddc_valid),
    .out_data   (out_data),
    .out_port   (out_port),
    .out_slot   (out_slot),
    .out_frame  (out_frame),
    .out_valid  (out_valid),
    .dl_in      (dl_in),
    .dl_out     (dl_out),
    .hop_strobe (hop_strobe),
    .reg_req    (reg_req),
    .reg_wr     (reg_wr),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ===========================================================================
  // Shift
  // ===========================================================================

  int          length [CHAINS];
  int          shifts;
  bit          sent [CHAINS][$];
  bit          seen [CHAINS][$];
  logic [30:0] prbs [CHAINS];
  int          failures;

  function automatic logic [30:0] next_prbs(input logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  // Both clocks shift at 25 MHz in phase. A quarter period after the falling
  // edge, scan_out shows the result of the last rising edge and scan_in
  // takes the next bit, so bit n leaves a chain of length L at sample n + L.
  initial begin
    failures = 0;
    shifts   = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("SCAN FAIL no length given for chain %0d", chain);
        $fatal(1);
      end
      shifts     = (length[chain] > shifts) ? length[chain] : shifts;
      prbs[chain] = 31'h2545_F491 ^ (31'h0137_9BDF * 31'(chain + 1));
    end
    shifts = shifts + COMPARED;

    clk        = 1'b0;
    reg_clk    = 1'b0;
    rst_n      = 1'b1;
    reg_rst_n  = 1'b1;
    test_mode  = 1'b1;
    scan_en    = 1'b1;
    scan_in    = '0;
    ddc_data   = '0;
    ddc_valid  = '0;
    dl_in      = '0;
    hop_strobe = 1'b0;
    reg_req    = 1'b0;
    reg_wr     = 1'b0;
    reg_addr   = '0;
    reg_wdata  = '0;

    for (int cycle = 0; cycle < shifts; cycle++) begin
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
        prbs[chain] = next_prbs(prbs[chain]);
        scan_in[chain] = prbs[chain][0];
        sent[chain].push_back(prbs[chain][0]);
      end
      #(PERIOD / 4);
      clk     = 1'b1;
      reg_clk = 1'b1;
      #(PERIOD / 2);
      clk     = 1'b0;
      reg_clk = 1'b0;
    end

    // ===========================================================================
    // Comparison
    // ===========================================================================

    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int first_wrong;
      int found;
      wrong       = 0;
      first_wrong = -1;
      for (int sample = length[chain]; sample < shifts; sample++) begin
        if (seen[chain][sample] != sent[chain][sample - length[chain]]) begin
          wrong = wrong + 1;
          if (first_wrong < 0) first_wrong = sample;
        end
      end
      if (wrong == 0) begin
        $display("PASS chain %2d  length %5d, %0d bits compared", chain, length[chain], shifts - length[chain]);
        continue;
      end

      // Search the delay at which the chain does deliver the pattern.
      found = -1;
      for (int delay = 0; delay <= shifts - COMPARED / 2 && found < 0; delay++) begin
        int aligned;
        aligned = 1;
        for (int sample = delay; sample < shifts && aligned == 1; sample++) begin
          if (seen[chain][sample] != sent[chain][sample - delay]) aligned = 0;
        end
        if (aligned == 1) found = delay;
      end
      failures = failures + 1;
      if (found >= 0) begin
        $display("FAIL chain %2d  length %5d in the chain list, but the pattern leaves after %0d shifts",
                 chain, length[chain], found);
      end else begin
        $display("FAIL chain %2d  length %5d, %0d of %0d bits wrong from sample %0d, and no other delay matches",
                 chain, length[chain], wrong, shifts - length[chain], first_wrong);
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS %0d chains, %0d shifts", CHAINS, shifts);
      $finish;
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
  end

endmodule
