// ===========================================================================
// control_registers.sv : register file and map window, clk domain
// ===========================================================================

module control_registers (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        access_start,
  input  logic        access_write,
  input  logic [15:0] access_address,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,

  input  logic [7:0]  underflow_set,
  input  logic [7:0]  overflow_set,
  input  logic        write_drop,
  input  logic [1:0]  active_map,
  input  logic        hop_pending,
  output logic        hop_enable,
  output logic [1:0]  next_map,

  output logic        map_start,
  output logic        map_write,
  output logic [1:0]  map_index,
  output logic [7:0]  map_slot,
  output logic [20:0] map_data,
  input  logic        map_done,
  input  logic [20:0] map_rdata
);

  localparam logic [15:0] ID_ADDRESS       = 16'h0000;
  localparam logic [15:0] CONTROL_ADDRESS  = 16'h0004;
  localparam logic [15:0] NEXT_MAP_ADDRESS = 16'h0008;
  localparam logic [15:0] STATUS_ADDRESS   = 16'h000C;
  localparam logic [31:0] ID_VALUE         = 32'h4843_4246;

  // ===========================================================================
  // Decode
  // ===========================================================================

  logic is_id;
  logic is_control;
  logic is_next_map;
  logic is_status;
  logic is_map;
  logic register_write;

  assign is_id          = access_address == ID_ADDRESS;
  assign is_control     = access_address == CONTROL_ADDRESS;
  assign is_next_map    = access_address == NEXT_MAP_ADDRESS;
  assign is_status      = access_address == STATUS_ADDRESS;
  assign is_map         = (access_address[15:12] == 4'h1) & (access_address[1:0] == 2'b00);
  assign register_write = access_start & access_write;

  assign map_write = access_write;
  assign map_index = access_address[11:10];
  assign map_slot  = access_address[9:2];
  assign map_data  = access_wdata[20:0];

  // ===========================================================================
  // Registers and flags
  // ===========================================================================

  logic [7:0]  underflow;
  logic [7:0]  overflow;
  logic        write_dropped;
  logic [16:0] status_clear;

  assign status_clear = (register_write & is_status) ? access_wdata[16:0] : '0;

  // A flag set in the cycle of its W1C clear stays set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hop_enable    <= 1'b1;
      next_map      <= 2'd0;
      underflow     <= '0;
      overflow      <= '0;
      write_dropped <= 1'b0;
    end else begin
      if (register_write & is_control) begin
        hop_enable <= access_wdata[0];
      end
      if (register_write & is_next_map) begin
        next_map <= access_wdata[1:0];
      end
      underflow     <= underflow_set | (underflow & ~status_clear[7:0]);
      overflow      <= overflow_set | (overflow & ~status_clear[15:8]);
      write_dropped <= write_drop | (write_dropped & ~status_clear[16]);
    end
  end

  // ===========================================================================
  // Read data and completion
  // ===========================================================================

  logic [31:0] status;
  logic [31:0] register_value;

  assign status = {11'd0, hop_pending, active_map, 1'b0, write_dropped, overflow, underflow};

  always_comb begin
    register_value = '0;
    if (is_id) begin
      register_value = ID_VALUE;
    end
    if (is_control) begin
      register_value = {31'd0, hop_enable};
    end
    if (is_next_map) begin
      register_value = {30'd0, next_map};
    end
    if (is_status) begin
      register_value = status;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_start   <= 1'b0;
      access_done <= 1'b0;
    end else begin
      map_start   <= access_start & is_map;
      access_done <= (access_start & ~is_map) | map_done;
    end
  end

  // loaded every cycle, taken with access_done
  always_ff @(posedge clk) begin
    if (access_write) begin
      access_rdata <= '0;
    end else if (map_done) begin
      access_rdata <= {11'd0, map_rdata};
    end else begin
      access_rdata <= register_value;
    end
  end

endmodule
