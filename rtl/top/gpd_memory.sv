// ===========================================================================
// gpd_memory.sv  Four flit banks with link, replay and local ports
// ===========================================================================

module gpd_memory (
  input  logic         clk,

  input  logic         link_write_valid,
  input  logic [1:0]   link_write_bank,
  input  logic [7:0]   link_write_row,
  input  logic [255:0] link_write_data,

  input  logic         replay_read_valid,
  input  logic [1:0]   replay_read_bank,
  input  logic [7:0]   replay_read_row,
  output logic [255:0] replay_read_data,

  input  logic         local_write_valid,
  input  logic [1:0]   local_write_bank,
  input  logic [7:0]   local_write_row,
  input  logic [255:0] local_write_data,
  output logic         local_write_grant
);

  localparam int BANKS  = 4;
  localparam int SLICES = 4;

  // =========================================================================
  // Bank arbitration
  // =========================================================================

  logic [BANKS-1:0] link_request;
  logic [BANKS-1:0] replay_request;
  logic [BANKS-1:0] local_request;
  logic [BANKS-1:0] replay_access;
  logic [BANKS-1:0] local_access;
  logic [BANKS-1:0] bank_enable;
  logic [BANKS-1:0] bank_write;
  logic [7:0]       bank_row   [BANKS];
  logic [255:0]     bank_wdata [BANKS];
  logic [255:0]     bank_rdata [BANKS];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      link_request[bank]   = link_write_valid && (link_write_bank == 2'(bank));
      replay_request[bank] = replay_read_valid && (replay_read_bank == 2'(bank));
      local_request[bank]  = local_write_valid && (local_write_bank == 2'(bank));
    end
  end

  // Link writer first, then replay, then local writer
  assign replay_access = replay_request & ~link_request;
  assign local_access  = local_request & ~link_request & ~replay_request;

  assign local_write_grant = |local_access;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_enable[bank] = link_request[bank] || replay_access[bank] || local_access[bank];
      bank_write[bank]  = link_request[bank] || local_access[bank];

      if (link_request[bank]) begin
        bank_row[bank] = link_write_row;
      end else if (replay_request[bank]) begin
        bank_row[bank] = replay_read_row;
      end else begin
        bank_row[bank] = local_write_row;
      end

      bank_wdata[bank] = link_request[bank] ? link_write_data : local_write_data;
    end
  end

  // =========================================================================
  // SRAM macros
  // =========================================================================

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      gpd_sram u_sram (
        .clk        (clk),
        .enable     (bank_enable[bank]),
        .write      (bank_write[bank]),
        .address    (bank_row[bank]),
        .write_data (bank_wdata[bank][64*slice +: 64]),
        .read_data  (bank_rdata[bank][64*slice +: 64])
      );
    end
  end

  // =========================================================================
  // Read data
  // =========================================================================

  // The replay registers the word in its output buffer
  logic [1:0] read_bank;

  always_ff @(posedge clk) begin
    read_bank <= replay_read_bank;
  end

  assign replay_read_data = bank_rdata[read_bank];

endmodule
