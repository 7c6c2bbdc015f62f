// ===========================================================================
// register_port.sv : reg_clk front end and level handshake to clk
// ===========================================================================

module register_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_wr,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_busy,
  output logic        access_start,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  logic        request_level;
  logic        acknowledge_level;
  logic        engaged;
  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_wdata;
  logic [31:0] held_rdata;

  // ===========================================================================
  // reg_clk side
  // ===========================================================================

  logic        request_in;
  logic        write_in;
  logic [15:0] address_in;
  logic [31:0] wdata_in;
  logic        acknowledge_seen;
  logic        engaged_seen;
  logic [1:0]  settle;
  logic        take_request;
  logic        raise_ack;
  logic        release_request;

  // port registers
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request_in <= 1'b0;
    end else begin
      request_in <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    write_in   <= reg_wr;
    address_in <= reg_addr;
    wdata_in   <= reg_wdata;
  end

  sync_cell acknowledge_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (acknowledge_level),
    .q     (acknowledge_seen)
  );

  sync_cell engaged_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (engaged),
    .q     (engaged_seen)
  );

  // No request is taken until both synchronizers have filled after reset,
  // because their reset values would otherwise pass for an idle clk side.
  // A request abandoned by reg_rst_n may still be performed in clk. Since
  // reg_rst_n lasts at least three clk cycles, engaged is already high when
  // the reset ends, and it stays high until that access has ended and the
  // low request level has been seen, so its acknowledge answers no later
  // request.
  assign take_request    = request_in & ~request_level & ~reg_ack & ~acknowledge_seen & ~engaged_seen & settle[1];
  assign raise_ack       = request_level & acknowledge_seen & ~reg_ack;
  assign release_request = reg_ack & ~request_in;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      settle        <= '0;
      request_level <= 1'b0;
      reg_ack       <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      if (take_request) begin
        request_level <= 1'b1;
      end else if (release_request) begin
        request_level <= 1'b0;
      end
      if (raise_ack) begin
        reg_ack <= 1'b1;
      end else if (release_request) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // held_rdata is stable while the clk side holds its acknowledge
  always_ff @(posedge reg_clk) begin
    if (take_request) begin
      held_write   <= write_in;
      held_address <= address_in;
      held_wdata   <= wdata_in;
    end
    if (raise_ack) begin
      reg_rdata <= held_rdata;
    end
  end

  // ===========================================================================
  // clk side
  // ===========================================================================

  logic request_seen;
  logic busy;
  logic take_access;

  sync_cell request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_level),
    .q     (request_seen)
  );

  assign take_access = request_seen & ~busy & ~acknowledge_level & ~clear_busy;

  // Once started, an access runs to access_done whatever the request does.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_start      <= 1'b0;
      busy              <= 1'b0;
      acknowledge_level <= 1'b0;
      engaged           <= 1'b0;
    end else begin
      access_start <= take_access;
      engaged      <= request_seen | busy | acknowledge_level;
      if (take_access) begin
        busy <= 1'b1;
      end else if (access_done) begin
        busy <= 1'b0;
      end
      if (access_done) begin
        acknowledge_level <= 1'b1;
      end else if (!request_seen) begin
        acknowledge_level <= 1'b0;
      end
    end
  end

  // held fields are stable while the request level is high
  always_ff @(posedge clk) begin
    if (take_access) begin
      access_write   <= held_write;
      access_address <= held_address;
      access_wdata   <= held_wdata;
    end
    if (access_done) begin
      held_rdata <= access_rdata;
    end
  end

endmodule
