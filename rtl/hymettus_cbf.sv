// ===========================================================================
// hymettus_cbf.sv : channelizer and routing switch slice, top level
// ===========================================================================

module hymettus_cbf #(
  parameter int TAPS = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic [191:0] ddc_data,
  input  logic [7:0]   ddc_valid,

  output logic [25:0]  out_data,
  output logic [2:0]   out_port,
  output logic [4:0]   out_slot,
  output logic         out_frame,
  output logic         out_valid,

  input  logic [209:0] dl_in,
  output logic [209:0] dl_out,

  input  logic         hop_strobe,

  input  logic         reg_req,
  input  logic         reg_wr,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic clk_rst_n;
  logic reg_clk_rst_n;

  reset_sync u_clk_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (clk_rst_n)
  );

  reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_clk_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Filter bank front end
  // ---------------------------------------------------------------------------

  logic [7:0]          underflow_set;
  logic [7:0]          overflow_set;
  logic                sample_valid;
  logic                sample_first;
  logic [2:0]          sample_port;
  logic [4:0]          sample_branch;
  logic [23:0]         sample_data;

  input_sequencer u_input_sequencer (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .scan_en       (scan_en),
    .ddc_data      (ddc_data),
    .ddc_valid     (ddc_valid),
    .underflow_set (underflow_set),
    .overflow_set  (overflow_set),
    .sample_valid  (sample_valid),
    .sample_first  (sample_first),
    .sample_port   (sample_port),
    .sample_branch (sample_branch),
    .sample_data   (sample_data)
  );

  logic                tap_valid;
  logic                tap_first;
  logic [4:0]          tap_branch;
  logic [TAPS-1:0]     tap_write_select;
  logic [24*TAPS-1:0]  tap_data;
  logic [16*TAPS-1:0]  coefficients;

  tap_delay_line #(
    .TAPS (TAPS)
  ) u_tap_delay_line (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .scan_en          (scan_en),
    .sample_valid     (sample_valid),
    .sample_first     (sample_first),
    .sample_port      (sample_port),
    .sample_branch    (sample_branch),
    .sample_data      (sample_data),
    .tap_valid        (tap_valid),
    .tap_first        (tap_first),
    .tap_branch       (tap_branch),
    .tap_write_select (tap_write_select),
    .tap_data         (tap_data)
  );

  coefficient_rom #(
    .TAPS (TAPS)
  ) u_coefficient_rom (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .scan_en      (scan_en),
    .load         (tap_valid),
    .branch       (tap_branch),
    .write_select (tap_write_select),
    .coefficients (coefficients)
  );

  logic                pfb_valid;
  logic                pfb_first;
  logic [15:0]         pfb_i;
  logic [15:0]         pfb_q;

  polyphase_mac #(
    .TAPS (TAPS)
  ) u_polyphase_mac (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .tap_valid    (tap_valid),
    .tap_first    (tap_first),
    .tap_data     (tap_data),
    .coefficients (coefficients),
    .pfb_valid    (pfb_valid),
    .pfb_first    (pfb_first),
    .pfb_i        (pfb_i),
    .pfb_q        (pfb_q)
  );

  // ---------------------------------------------------------------------------
  // FFT
  // ---------------------------------------------------------------------------

  logic                fft_valid;
  logic                fft_first;
  logic [2:0]          fft_port;
  logic [4:0]          fft_bin;
  logic [15:0]         fft_i;
  logic [15:0]         fft_q;

  fft32_sdf u_fft32_sdf (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .scan_en   (scan_en),
    .pfb_valid (pfb_valid),
    .pfb_first (pfb_first),
    .pfb_i     (pfb_i),
    .pfb_q     (pfb_q),
    .fft_valid (fft_valid),
    .fft_first (fft_first),
    .fft_port  (fft_port),
    .fft_bin   (fft_bin),
    .fft_i     (fft_i),
    .fft_q     (fft_q)
  );

  // ---------------------------------------------------------------------------
  // Switch, maps and hop
  // ---------------------------------------------------------------------------

  logic [1:0]          active_map;
  logic [3:0][20:0]    map_entry;
  logic                switch_map_read;
  logic [7:0]          switch_map_slot;
  logic                boundary;

  slot_switch u_slot_switch (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .fft_valid  (fft_valid),
    .fft_first  (fft_first),
    .fft_port   (fft_port),
    .fft_bin    (fft_bin),
    .fft_i      (fft_i),
    .fft_q      (fft_q),
    .active_map (active_map),
    .map_entry  (map_entry),
    .map_read   (switch_map_read),
    .map_slot   (switch_map_slot),
    .boundary   (boundary),
    .out_data   (out_data),
    .out_port   (out_port),
    .out_slot   (out_slot),
    .out_frame  (out_frame),
    .out_valid  (out_valid)
  );

  logic                map_start;
  logic                map_write;
  logic [1:0]          map_index;
  logic [7:0]          map_slot;
  logic [20:0]         map_data;
  logic                map_done;
  logic [20:0]         map_rdata;
  logic                write_drop;
  logic                clear_busy;

  map_store u_map_store (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .switch_read  (switch_map_read),
    .switch_slot  (switch_map_slot),
    .active_map   (active_map),
    .access_start (map_start),
    .access_write (map_write),
    .access_map   (map_index),
    .access_slot  (map_slot),
    .access_data  (map_data),
    .access_done  (map_done),
    .access_rdata (map_rdata),
    .write_drop   (write_drop),
    .clear_busy   (clear_busy),
    .map_entry    (map_entry)
  );

  logic                hop_enable;
  logic [1:0]          next_map;
  logic                hop_pending;

  hop_control u_hop_control (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .hop_strobe  (hop_strobe),
    .hop_enable  (hop_enable),
    .next_map    (next_map),
    .boundary    (boundary),
    .active_map  (active_map),
    .hop_pending (hop_pending)
  );

  // ---------------------------------------------------------------------------
  // Register port and registers
  // ---------------------------------------------------------------------------

  logic                access_start;
  logic                access_write;
  logic [15:0]         access_address;
  logic [31:0]         access_wdata;
  logic                access_done;
  logic [31:0]         access_rdata;

  register_port u_register_port (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_clk_rst_n),
    .reg_req        (reg_req),
    .reg_wr         (reg_wr),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .clear_busy     (clear_busy),
    .access_start   (access_start),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata)
  );

  control_registers u_control_registers (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .access_start   (access_start),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .underflow_set  (underflow_set),
    .overflow_set   (overflow_set),
    .write_drop     (write_drop),
    .active_map     (active_map),
    .hop_pending    (hop_pending),
    .hop_enable     (hop_enable),
    .next_map       (next_map),
    .map_start      (map_start),
    .map_write      (map_write),
    .map_index      (map_index),
    .map_slot       (map_slot),
    .map_data       (map_data),
    .map_done       (map_done),
    .map_rdata      (map_rdata)
  );

  // ---------------------------------------------------------------------------
  // Downlink crossing bus
  // ---------------------------------------------------------------------------

  downlink_pipe u_downlink_pipe (
    .clk    (clk),
    .dl_in  (dl_in),
    .dl_out (dl_out)
  );

  // Chains are stitched after placement; until then the outputs are tied low
  assign scan_out = '0;

endmodule
