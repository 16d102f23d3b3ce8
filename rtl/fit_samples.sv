// Sample buffers and pixel scratch, 16 words each per context. Samples are written by the load port,
// scratch words by either unit's output register. Each has one read port with a one-hot select that
// arrives registered. The sequencer never issues two operations that read the same kind in one cycle.

module fit_samples #(
  parameter int NUM_CONTEXTS = 2
) (
  input  logic                               clk,
  input  logic                               scan_mode,
  input  logic                               load_valid,
  input  logic [1:0]                         load_context,
  input  logic [3:0]                         load_pixel,
  input  logic [31:0]                        load_data,
  input  logic                               fma_write,
  input  logic [$clog2(16*NUM_CONTEXTS)-1:0] fma_index,
  input  logic [31:0]                        fma_data,
  input  logic                               mul_write,
  input  logic [$clog2(16*NUM_CONTEXTS)-1:0] mul_index,
  input  logic [31:0]                        mul_data,
  input  logic [16*NUM_CONTEXTS-1:0]         sample_select,
  input  logic [16*NUM_CONTEXTS-1:0]         scratch_select,
  output logic [31:0]                        sample_data,
  output logic [31:0]                        scratch_data
);

  localparam int WORDS = 16 * NUM_CONTEXTS;

  logic [31:0] sample [WORDS];
  logic [31:0] scratch [WORDS];

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic        load_hit;
    logic        fma_hit;
    logic        mul_hit;
    logic        sample_clk;
    logic        scratch_clk;
    logic [31:0] sample_word;
    logic [31:0] scratch_word;

    // Sample word
    assign load_hit = load_valid && (int'({load_context, load_pixel}) == w);

    clock_gate u_sample_gate (
      .clk       (clk),
      .enable    (load_hit),
      .scan_mode (scan_mode),
      .gated_clk (sample_clk)
    );

    always_ff @(posedge sample_clk) begin
      sample_word <= load_data;
    end

    assign sample[w] = sample_word;

    // Scratch word
    assign fma_hit = fma_write && (int'(fma_index) == w);
    assign mul_hit = mul_write && (int'(mul_index) == w);

    clock_gate u_scratch_gate (
      .clk       (clk),
      .enable    (fma_hit || mul_hit),
      .scan_mode (scan_mode),
      .gated_clk (scratch_clk)
    );

    always_ff @(posedge scratch_clk) begin
      scratch_word <= fma_hit ? fma_data : mul_data;
    end

    assign scratch[w] = scratch_word;
  end

  // Read ports
  always_comb begin
    sample_data = 32'd0;
    scratch_data = 32'd0;
    for (int w = 0; w < WORDS; w++) begin
      sample_data = sample_data | ({32{sample_select[w]}} & sample[w]);
      scratch_data = scratch_data | ({32{scratch_select[w]}} & scratch[w]);
    end
  end

endmodule
