// ===========================================================================
// gpd_memory.sv  Four flit banks with link, replay and local ports
// ===========================================================================

module gpd_memory (
  input  logic         clk,

  input  logic         link_write_valid,
  input  logic [1:0]   link_write_bank,
  input  logic [7:0]   link_write_row,
  input  logic [255:0] link_write_data,
  input  logic [15:0]  link_write_select,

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
  logic [BANKS-1:0] local_access;
  logic [255:0]     bank_rdata [BANKS];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      link_request[bank]   = link_write_valid && (link_write_bank == 2'(bank));
      replay_request[bank] = replay_read_valid && (replay_read_bank == 2'(bank));
      local_request[bank]  = local_write_valid && (local_write_bank == 2'(bank));
    end
  end

  // Link writer first, then replay, then local writer
  assign local_access = local_request & ~link_request & ~replay_request;

  assign local_write_grant = |local_access;

  // =========================================================================
  // SRAM macros
  // =========================================================================

  // Every SRAM is steered by its own copy of link_request, a register of
  // the link writer, so that no control net spans the row. Enable, write
  // and row follow the same bank order as the grant above.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      logic        link_select;
      logic        enable;
      logic        write;
      logic [7:0]  row;
      logic [63:0] write_data;

      assign link_select = link_write_select[SLICES*bank + slice];
      assign enable      = link_select || replay_request[bank] || local_request[bank];
      assign write       = link_select || (local_request[bank] && !replay_request[bank]);

      always_comb begin
        if (link_select) begin
          row = link_write_row;
        end else if (replay_request[bank]) begin
          row = replay_read_row;
        end else begin
          row = local_write_row;
        end
      end

      assign write_data = link_select ? link_write_data[64*slice +: 64] : local_write_data[64*slice +: 64];

      gpd_sram u_sram (
        .clk        (clk),
        .enable     (enable),
        .write      (write),
        .address    (row),
        .write_data (write_data),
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
