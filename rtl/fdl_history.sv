// History memories, one per conductor, and each group's source selection.
module fdl_history
  import fdl_pkg::*;
#(
  parameter int GROUPS = GROUPS_DEFAULT,
  localparam int SOURCES = sources(GROUPS),
  localparam int SOURCE_INDEX = index_width(SOURCES)
) (
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,

  // MEMORY INPUTS
  input  logic [CONDUCTORS-1:0][ADDRESS_WIDTH-1:0]    address,
  input  logic [CONDUCTORS-1:0]                       men,
  input  logic [CONDUCTORS-1:0]                       wen,
  input  logic [CONDUCTORS-1:0]                       ren,
  input  logic [CONDUCTORS-1:0][HISTORY_WIDTH-1:0]    write_data,

  // SELECTION CONTROL
  input  logic [SOURCE_INDEX-1:0]                     select_source,
  input  logic                                        select_tail,
  input  logic                                        select_swap,
  output logic [GROUPS-1:0][ENDS-1:0][SAMPLE_WIDTH-1:0] samples
);

  logic [CONDUCTORS-1:0][HISTORY_WIDTH-1:0] read_data;

  // MEMORIES
  for (genvar j = 0; j < CONDUCTORS; j++) begin : gen_ram
    fdl_sram #(
      .WIDTH (HISTORY_WIDTH)
    ) u_ram (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .men        (men[j]),
      .wen        (wen[j]),
      .ren        (ren[j]),
      .address    (address[j]),
      .write_data (write_data[j]),
      .write_mask ({HISTORY_WIDTH{1'b1}}),
      .read_data  (read_data[j])
    );
  end

  // SOURCE SELECTION
  // Every source, near or across the spine, goes through this one register, so
  // all groups see their samples in the same cycle. Propagation taps take the
  // far end's half, admittance taps the own end's half. The tail reads v(n)
  // from the write data registers, which still hold it after its write.
  for (genvar g = 0; g < GROUPS; g++) begin : gen_select
    logic [HISTORY_WIDTH-1:0] word;

    always_comb begin
      word = '0;
      for (int s = 0; s < SOURCES; s++) begin
        if (select_source == SOURCE_INDEX'(s)) begin
          word = select_tail ? write_data[SOURCES * g + s] : read_data[SOURCES * g + s];
        end
      end
    end

    always_ff @(posedge clk) begin
      samples[g][0] <= select_swap ? word[HISTORY_WIDTH-1:SAMPLE_WIDTH] : word[SAMPLE_WIDTH-1:0];
      samples[g][1] <= select_swap ? word[SAMPLE_WIDTH-1:0] : word[HISTORY_WIDTH-1:SAMPLE_WIDTH];
    end
  end

endmodule
