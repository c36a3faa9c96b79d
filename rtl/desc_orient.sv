// ============================================================================
// desc_orient.sv : 64-step orientation from the gradient
// ============================================================================

module desc_orient
  import brisk_pattern_pkg::*;
#(
  parameter int GRADIENT_BITS = 21
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            start,
  input  logic signed [GRADIENT_BITS-1:0] gx,
  input  logic signed [GRADIENT_BITS-1:0] gy,
  input  logic signed [GRADIENT_BITS-1:0] gx_negated,
  input  logic signed [GRADIENT_BITS-1:0] gy_negated,
  output logic                            done,
  output logic [5:0]                      orient
);

  localparam int MAGNITUDE_BITS = GRADIENT_BITS - 1;
  localparam int PRODUCT_BITS   = MAGNITUDE_BITS + 12;

  // --------------------------------------------------------------------------
  // Magnitudes
  // --------------------------------------------------------------------------

  // The comparison of magnitudes is made for each pair of signs and picked
  // by the signs, so the sign selects stay off the compare chain
  logic [MAGNITUDE_BITS-1:0] plus_x;
  logic [MAGNITUDE_BITS-1:0] plus_y;
  logic [MAGNITUDE_BITS-1:0] minus_x;
  logic [MAGNITUDE_BITS-1:0] minus_y;
  logic [MAGNITUDE_BITS-1:0] abs_x;
  logic [MAGNITUDE_BITS-1:0] abs_y;
  logic                      y_larger;

  assign plus_x  = MAGNITUDE_BITS'(gx);
  assign plus_y  = MAGNITUDE_BITS'(gy);
  assign minus_x = MAGNITUDE_BITS'(gx_negated);
  assign minus_y = MAGNITUDE_BITS'(gy_negated);
  assign abs_x   = gx[GRADIENT_BITS-1] ? minus_x : plus_x;
  assign abs_y   = gy[GRADIENT_BITS-1] ? minus_y : plus_y;

  always_comb begin
    case ({gx[GRADIENT_BITS-1], gy[GRADIENT_BITS-1]})
      2'b00:   y_larger = plus_y > plus_x;
      2'b01:   y_larger = minus_y > plus_x;
      2'b10:   y_larger = plus_y > minus_x;
      default: y_larger = minus_y > minus_x;
    endcase
  end

  logic [MAGNITUDE_BITS-1:0] minor;
  logic [MAGNITUDE_BITS-1:0] major;
  logic                      steep;
  logic                      negative_x;
  logic                      negative_y;

  always_ff @(posedge clk) begin
    if (start) begin
      steep      <= y_larger;
      minor      <= y_larger ? abs_x : abs_y;
      major      <= y_larger ? abs_y : abs_x;
      negative_x <= gx[GRADIENT_BITS-1];
      negative_y <= gy[GRADIENT_BITS-1];
    end
  end

  // --------------------------------------------------------------------------
  // Tangent steps, one product a cycle
  // --------------------------------------------------------------------------

  logic                    stepping;
  logic [2:0]              step;
  logic                    product_valid;
  logic                    product_last;
  logic [PRODUCT_BITS-1:0] product;
  logic [3:0]              count;
  logic                    above;
  logic [3:0]              count_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      stepping      <= 1'b0;
      step          <= '0;
      product_valid <= 1'b0;
      product_last  <= 1'b0;
    end else begin
      if (start) begin
        stepping <= 1'b1;
        step     <= '0;
      end else if (stepping) begin
        step <= step + 3'd1;
        if (step == 3'd7)
          stepping <= 1'b0;
      end
      product_valid <= stepping;
      product_last  <= stepping && (step == 3'd7);
    end
  end

  // Table entry fetched a step ahead
  logic [11:0] tangent;

  always_ff @(posedge clk) begin
    if (start)
      tangent <= TAN_STEP[0];
    else if (stepping)
      tangent <= TAN_STEP[step + 3'd1];
  end

  always_ff @(posedge clk)
    if (stepping)
      product <= PRODUCT_BITS'(tangent) * PRODUCT_BITS'(major);

  assign above      = {minor, 12'd0} > product;
  assign count_next = count + 4'(above);

  always_ff @(posedge clk) begin
    if (start)
      count <= '0;
    else if (product_valid)
      count <= count_next;
  end

  // --------------------------------------------------------------------------
  // Octant to orientation
  // --------------------------------------------------------------------------

  logic [4:0] angle;
  logic [5:0] folded;

  assign angle = steep ? 5'd16 - 5'(count_next) : 5'(count_next);

  always_comb begin
    case ({negative_x, negative_y})
      2'b00:   folded = 6'(angle);
      2'b10:   folded = 6'd32 - 6'(angle);
      2'b11:   folded = 6'd32 + 6'(angle);
      default: folded = 6'd0 - 6'(angle);
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst)
      done <= 1'b0;
    else
      done <= product_valid && product_last;
  end

  always_ff @(posedge clk)
    if (product_valid && product_last)
      orient <= folded;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk)
    if (!rst && start)
      assert (gx_negated == -gx && gy_negated == -gy);

endmodule
