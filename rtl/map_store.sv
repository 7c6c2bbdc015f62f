// ===========================================================================
// map_store.sv : routing map banks, access phases and clear
// ===========================================================================

module map_store (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             switch_read,
  input  logic [7:0]       switch_slot,
  input  logic [1:0]       active_map,

  input  logic             access_start,
  input  logic             access_write,
  input  logic [1:0]       access_map,
  input  logic [7:0]       access_slot,
  input  logic [20:0]      access_data,
  output logic             access_done,
  output logic [20:0]      access_rdata,
  output logic             write_drop,
  output logic             clear_busy,

  output logic [3:0][20:0] map_entry
);

  // ===========================================================================
  // Clear sweep
  // ===========================================================================

  logic [7:0] clear_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy    <= 1'b1;
      clear_address <= '0;
    end else if (clear_busy) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'd255) begin
        clear_busy <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Register access
  // ===========================================================================

  // A write is performed in its start cycle unless its map is active in that
  // cycle. A read waits for a cycle in which the switch does not read.
  logic       write_now;
  logic       read_request;
  logic       read_now;
  logic       read_waiting;
  logic       read_started;
  logic [1:0] read_map;

  assign write_now    = access_start & access_write & (access_map != active_map);
  assign read_request = (access_start & ~access_write) | read_waiting;
  assign read_now     = read_request & ~switch_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_waiting <= 1'b0;
      read_started <= 1'b0;
      read_map     <= '0;
      access_done  <= 1'b0;
      write_drop   <= 1'b0;
    end else begin
      read_waiting <= read_request & switch_read;
      read_started <= read_now;
      if (access_start) begin
        read_map <= access_map;
      end
      access_done <= (access_start & access_write) | read_started;
      write_drop  <= access_start & access_write & (access_map == active_map);
    end
  end

  // capture holds the read in the cycle that access_done is high
  assign access_rdata = map_entry[read_map];

  // ===========================================================================
  // Bank ports
  // ===========================================================================

  logic [3:0]       switch_hit;
  logic [3:0]       access_hit;
  logic [3:0]       map_enable;
  logic [3:0]       map_write;
  logic [3:0][7:0]  map_address;
  logic [31:0]      map_write_data;
  logic [3:0][31:0] map_read_data;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      switch_hit[m]  = switch_read & (active_map == 2'(m));
      access_hit[m]  = (write_now | read_now) & (access_map == 2'(m));
      map_enable[m]  = clear_busy | switch_hit[m] | access_hit[m];
      map_write[m]   = clear_busy | (access_hit[m] & access_write);
      map_address[m] = clear_busy ? clear_address : (switch_hit[m] ? switch_slot : access_slot);
    end
  end

  assign map_write_data = {11'd0, access_data & {21{~clear_busy}}};

  sram_256x32 map_0 (
    .clk        (clk),
    .enable     (map_enable[0]),
    .write      (map_write[0]),
    .address    (map_address[0]),
    .write_data (map_write_data),
    .read_data  (map_read_data[0])
  );

  sram_256x32 map_1 (
    .clk        (clk),
    .enable     (map_enable[1]),
    .write      (map_write[1]),
    .address    (map_address[1]),
    .write_data (map_write_data),
    .read_data  (map_read_data[1])
  );

  sram_256x32 map_2 (
    .clk        (clk),
    .enable     (map_enable[2]),
    .write      (map_write[2]),
    .address    (map_address[2]),
    .write_data (map_write_data),
    .read_data  (map_read_data[2])
  );

  sram_256x32 map_3 (
    .clk        (clk),
    .enable     (map_enable[3]),
    .write      (map_write[3]),
    .address    (map_address[3]),
    .write_data (map_write_data),
    .read_data  (map_read_data[3])
  );

  // capture at the macro pins
  always_ff @(posedge clk) begin
    map_entry[0] <= map_read_data[0][20:0];
    map_entry[1] <= map_read_data[1][20:0];
    map_entry[2] <= map_read_data[2][20:0];
    map_entry[3] <= map_read_data[3][20:0];
  end

endmodule
