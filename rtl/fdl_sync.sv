// Flop chain that brings a level from another clock domain.
module fdl_sync #(
  parameter int STAGES = 2,
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_stage1;  // may go metastable
  logic [WIDTH-1:0] sync_stage2;

  // FIRST TWO STAGES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage1 <= '0;
      sync_stage2 <= '0;
    end else begin
      sync_stage1 <= d;
      sync_stage2 <= sync_stage1;
    end
  end

  // FURTHER STAGES
  if (STAGES > 2) begin : gen_extra
    logic [WIDTH-1:0] sync_extra [STAGES-2];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int stage = 0; stage < STAGES - 2; stage++) begin
          sync_extra[stage] <= '0;
        end
      end else begin
        sync_extra[0] <= sync_stage2;
        for (int stage = 1; stage < STAGES - 2; stage++) begin
          sync_extra[stage] <= sync_extra[stage-1];
        end
      end
    end

    assign q = sync_extra[STAGES-3];
  end else begin : gen_short
    assign q = sync_stage2;
  end

endmodule
