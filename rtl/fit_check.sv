// Value tests on a unit result: fit validity and the center step against the threshold

module fit_check
  import fit_pkg::*;
(
  input  logic [31:0] value,
  input  check_t      check,
  input  logic [31:0] threshold,
  output logic        invalid,
  output logic        stop
);

  logic zero;
  logic special;
  logic nan;
  logic threshold_nan;

  assign zero = value[30:23] == 8'd0;
  assign special = value[30:23] == 8'hFF;
  assign nan = special && (value[22:0] != 23'd0);
  assign threshold_nan = (threshold[30:23] == 8'hFF) && (threshold[22:0] != 23'd0);

  always_comb begin
    case (check)
      CHECK_NEGATIVE: invalid = !value[31] || zero || special;
      CHECK_POSITIVE: invalid = value[31] || zero || special;
      CHECK_FINITE:   invalid = special;
      CHECK_CENTER:   invalid = !zero && (value[31] || (value[30:0] > 31'h41700000));
      default:        invalid = 1'b0;
    endcase
  end

  // Unsigned compare of magnitudes, so a negative or NaN threshold never stops the fit
  assign stop = (check == CHECK_STEP) && !threshold[31] && !threshold_nan && !nan && (value[30:0] < threshold[30:0]);

endmodule
