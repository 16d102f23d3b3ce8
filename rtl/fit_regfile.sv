// Fit register file: 16 entries per context in flops, three FMA and two multiplier read ports with
// one-hot selects that arrive registered (one copy per byte lane), and one write port per unit.
// Each entry is clocked through its own clock gate, so the write needs only the choice between the
// two units' results.

module fit_regfile #(
  parameter int NUM_CONTEXTS = 2
) (
  input  logic                         clk,
  input  logic                         scan_mode,
  input  logic                         fma_write,
  input  logic [$clog2(16*NUM_CONTEXTS)-1:0] fma_index,
  input  logic [31:0]                  fma_data,
  input  logic                         mul_write,
  input  logic [$clog2(16*NUM_CONTEXTS)-1:0] mul_index,
  input  logic [31:0]                  mul_data,
  input  logic [16*NUM_CONTEXTS-1:0]   read_select [5][4],
  output logic [31:0]                  read_data [5]
);

  localparam int ENTRIES = 16 * NUM_CONTEXTS;

  logic [31:0] entry [ENTRIES];

  // Entries
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        fma_hit;
    logic        mul_hit;
    logic        gated_clk;
    logic [31:0] word;

    assign fma_hit = fma_write && (int'(fma_index) == e);
    assign mul_hit = mul_write && (int'(mul_index) == e);

    clock_gate u_gate (
      .clk       (clk),
      .enable    (fma_hit || mul_hit),
      .scan_mode (scan_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= fma_hit ? fma_data : mul_data;
    end

    assign entry[e] = word;
  end

  // Read ports
  always_comb begin
    for (int p = 0; p < 5; p++) begin
      read_data[p] = 32'd0;
      for (int e = 0; e < ENTRIES; e++) begin
        for (int l = 0; l < 4; l++) begin
          read_data[p][8*l +: 8] = read_data[p][8*l +: 8] | ({8{read_select[p][l][e]}} & entry[e][8*l +: 8]);
        end
      end
    end
  end

endmodule
