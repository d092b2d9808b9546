// Window origin, taps and cached-tile position on one texture axis
module dms_tile_window (
  input  logic [12:0] index0,
  input  logic [12:0] index1,
  input  logic [12:0] index2,
  input  logic [12:0] window_min,
  input  logic        clamp_low,
  input  logic        clamp_high,
  input  logic [3:0]  mip_width,
  output logic [3:0]  offset,
  output logic [9:0]  block,
  output logic [1:0]  block_remainder,
  output logic [11:0] taps
);

  // The window starts at the lowest corner tap clamped to [0, W-3]. The cached tile
  // starts at 12*floor(wx/12) unless that passes W-16; since W is a power of two that
  // limit is reached exactly when wx >= W-4 (even log2 width) or wx >= W-8 (odd), and
  // then the window offset is simply wx mod 16. The tile origin leaves here as
  // wx/4 and (wx/4) mod 3; their difference is taken inside the address adder.
  logic [12:0] size;
  logic [12:0] origin;
  logic [12:0] limit;
  logic        tile_clamp;
  logic [9:0]  quad;
  logic [3:0]  digit_sum;
  logic [1:0]  remainder;
  logic [12:0] indexes [3];

  assign size = 13'd1 << mip_width;

  // window origin
  always_comb begin
    if (clamp_low) begin
      origin = '0;
    end else if (clamp_high) begin
      origin = size - 13'd3;
    end else begin
      origin = window_min;
    end
  end

  // taps per corner: local column 0..2 within the window, then bank parity and texel
  assign indexes[0] = index0;
  assign indexes[1] = index1;
  assign indexes[2] = index2;

  for (genvar corner = 0; corner < 3; corner++) begin : g_corner
    logic [12:0] relative;
    logic        is_zero;
    logic        is_one;
    logic [1:0]  first_column;
    logic [1:0]  second_column;
    logic [1:0]  first_region;
    logic [1:0]  second_region;

    assign relative = indexes[corner] - origin;
    assign is_zero = (relative == 13'd0);
    assign is_one = (relative == 13'd1);
    assign first_column = (relative[12] | is_zero) ? 2'd0 : (is_one ? 2'd1 : 2'd2);
    assign second_column = relative[12] ? 2'd0 : (is_zero ? 2'd1 : 2'd2);
    assign first_region = first_column + {1'b0, origin[0]};
    assign second_region = second_column + {1'b0, origin[0]};
    assign taps[4*corner +: 2] = {origin[1] ^ first_region[1], first_region[0]};
    assign taps[4*corner+2 +: 2] = {origin[1] ^ second_region[1], second_region[0]};
  end

  // cached tile origin
  assign quad = origin[11:2];
  assign digit_sum = {2'b00, quad[1:0]} + {2'b00, quad[3:2]} + {2'b00, quad[5:4]}
      + {2'b00, quad[7:6]} + {2'b00, quad[9:8]};

  always_comb begin
    case (digit_sum)
      4'd0, 4'd3, 4'd6, 4'd9, 4'd12, 4'd15: remainder = 2'd0;
      4'd1, 4'd4, 4'd7, 4'd10, 4'd13: remainder = 2'd1;
      default: remainder = 2'd2;
    endcase
  end

  assign limit = size - (mip_width[0] ? 13'd8 : 13'd4);
  assign tile_clamp = (origin >= limit);
  assign block = tile_clamp ? 10'(size[12:2] - 11'd4) : quad;
  assign block_remainder = tile_clamp ? 2'd0 : remainder;
  assign offset = tile_clamp ? origin[3:0] : {remainder, origin[1:0]};

endmodule
