// Coefficient memories, a low and a high half a bank, with the tap register of each group.
module fdl_coef_mem
  import fdl_pkg::*;
#(
  parameter int GROUPS = GROUPS_DEFAULT,
  localparam int BANKS = banks(GROUPS),
  localparam int BANK_INDEX = index_width(BANKS)
) (
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         scan_en,

  // MEMORY INPUTS
  input  logic [BANKS-1:0][ADDRESS_WIDTH-1:0]          address,
  input  logic [BANKS-1:0]                             men_low,
  input  logic [BANKS-1:0]                             men_high,
  input  logic [BANKS-1:0]                             wen,
  input  logic [BANKS-1:0]                             ren,

  // HOST ACCESS
  input  logic                                         request,
  input  logic                                         request_write,
  input  logic [BANK_INDEX-1:0]                        request_bank,
  input  logic [FIELD_WIDTH-1:0]                       request_field,
  input  logic [TAP_WIDTH-1:0]                         request_data,
  output logic [TAP_WIDTH-1:0]                         read_tap,

  // TAPS
  input  logic                                         select_bank,
  output logic [GROUPS-1:0][CONDUCTORS-1:0][TAP_WIDTH-1:0] taps
);

  logic [BANKS-1:0][CONDUCTORS-1:0][TAP_WIDTH-1:0] read_data;

  // MEMORIES
  // A host write drives its tap into all three fields and opens the mask of one.
  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    logic [TAP_WIDTH-1:0]  write_tap;
    logic [CONDUCTORS-1:0] write_field;
    logic [COEF_WIDTH-1:0] mask_low;
    logic [COEF_WIDTH-1:0] mask_high;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_tap <= '0;
        write_field <= '0;
      end else if (request && request_write && request_bank == BANK_INDEX'(b)) begin
        write_tap <= request_data;
        for (int d = 0; d < CONDUCTORS; d++) write_field[d] <= request_field == FIELD_WIDTH'(d);
      end
    end

    for (genvar f = 0; f < COEF_FIELDS; f++) begin : gen_field
      assign mask_low[f*TAP_WIDTH +: TAP_WIDTH] = {TAP_WIDTH{write_field[f]}};
      assign mask_high[f*TAP_WIDTH +: TAP_WIDTH] = {TAP_WIDTH{write_field[COEF_FIELDS + f]}};
    end

    fdl_sram #(
      .WIDTH (COEF_WIDTH)
    ) u_ram_lo (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .men        (men_low[b]),
      .wen        (wen[b]),
      .ren        (ren[b]),
      .address    (address[b]),
      .write_data ({COEF_FIELDS{write_tap}}),
      .write_mask (mask_low),
      .read_data  (read_data[b][COEF_FIELDS-1:0])
    );

    fdl_sram #(
      .WIDTH (COEF_WIDTH)
    ) u_ram_hi (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .men        (men_high[b]),
      .wen        (wen[b]),
      .ren        (ren[b]),
      .address    (address[b]),
      .write_data ({COEF_FIELDS{write_tap}}),
      .write_mask (mask_high),
      .read_data  (read_data[b][CONDUCTORS-1:COEF_FIELDS])
    );
  end

  // TAP REGISTERS
  // This stage matches the source selection on the history side. At GROUPS = 1
  // the one group reads both banks and picks one here.
  for (genvar g = 0; g < GROUPS; g++) begin : gen_taps
    always_ff @(posedge clk) begin
      if (GROUPS == 1) taps[g] <= read_data[select_bank];
      else taps[g] <= read_data[g];
    end
  end

  // HOST READ
  always_comb begin
    read_tap = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int d = 0; d < CONDUCTORS; d++) begin
        if (request_bank == BANK_INDEX'(b) && request_field == FIELD_WIDTH'(d)) read_tap = read_data[b][d];
      end
    end
  end

endmodule
