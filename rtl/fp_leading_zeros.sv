// Leading zero count by a tree of pairwise merges, WIDTH for an all-zero value
module fp_leading_zeros #(
  parameter int WIDTH = 74,
  parameter int COUNT_WIDTH = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0]       value,
  output logic [COUNT_WIDTH-1:0] count
);

  localparam int LEVELS = COUNT_WIDTH;
  localparam int SIZE = 1 << LEVELS;

  // Ones below the value stop the count at WIDTH.
  logic [SIZE-1:0] padded;

  assign padded = {value, {(SIZE - WIDTH){1'b1}}};

  for (genvar k = 0; k <= LEVELS; k++) begin : g_level
    logic              found [SIZE >> k];
    logic [LEVELS-1:0] zeros [SIZE >> k];

    for (genvar i = 0; i < (SIZE >> k); i++) begin : g_node
      if (k == 0) begin : g_leaf
        assign found[i] = padded[i];
        assign zeros[i] = '0;
      end else begin : g_merge
        assign found[i] = g_level[k-1].found[2*i+1] | g_level[k-1].found[2*i];
        assign zeros[i] = g_level[k-1].found[2*i+1] ? g_level[k-1].zeros[2*i+1] : g_level[k-1].zeros[2*i] | LEVELS'(1 << (k - 1));
      end
    end
  end

  assign count = g_level[LEVELS].zeros[0];

endmodule
