// Twiddle lookup W^m = c - j s for any m mod 512, from the octant table of m = 1 to 64.
// The index is registered and turned into a table address, the table word is registered as
// it leaves the macro, and the octant mirror and quarter-turn rotation fill a last register,
// so c and s follow the index by four cycles. Multiples of 128 are made exactly from 1.0
// by swapping and negating, without a table read.
module acq_twiddle (
  input  logic               clk,
  input  logic               rst,

  input  logic               index_valid,
  input  logic [8:0]         index,

  output logic               table_enable,
  output logic [5:0]         table_address,
  input  logic [27:0]        table_data,

  output logic signed [14:0] cosine,
  output logic signed [14:0] sine
);

  // index register
  logic       lookup_valid;
  logic [8:0] lookup_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end
    else begin
      lookup_valid <= index_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_index <= index;
  end

  // table address: r in 1..64 reads entry r, r in 65..127 reads entry 128 - r
  logic [6:0] residue;
  logic       on_axis;
  logic       mirrored;

  assign residue = lookup_index[6:0];
  assign on_axis = (residue == 7'd0);
  assign mirrored = residue[6] & (residue[5:0] != 6'd0);
  assign table_enable = lookup_valid & ~on_axis;
  assign table_address = mirrored ? (6'd63 - residue[5:0]) : (residue[5:0] - 6'd1);

  // table read
  logic [1:0] read_quadrant;
  logic       read_on_axis;
  logic       read_mirrored;
  logic [1:0] entry_quadrant;
  logic       entry_on_axis;
  logic       entry_mirrored;
  logic [27:0] entry;

  always_ff @(posedge clk) begin
    read_quadrant <= lookup_index[8:7];
    read_on_axis <= on_axis;
    read_mirrored <= mirrored;
    entry_quadrant <= read_quadrant;
    entry_on_axis <= read_on_axis;
    entry_mirrored <= read_mirrored;
    entry <= table_data;
  end

  // octant mirror
  logic signed [14:0] entry_cosine;
  logic signed [14:0] entry_sine;
  logic signed [14:0] octant_cosine;
  logic signed [14:0] octant_sine;

  assign entry_cosine = {entry[13], entry[13:0]};
  assign entry_sine = {entry[27], entry[27:14]};

  always_comb begin
    if (entry_on_axis) begin
      octant_cosine = 15'sd8192;
      octant_sine = 15'sd0;
    end
    else if (entry_mirrored) begin
      octant_cosine = entry_sine;
      octant_sine = entry_cosine;
    end
    else begin
      octant_cosine = entry_cosine;
      octant_sine = entry_sine;
    end
  end

  // quarter-turn rotation
  always_ff @(posedge clk) begin
    case (entry_quadrant)
      2'd0: begin
        cosine <= octant_cosine;
        sine <= octant_sine;
      end
      2'd1: begin
        cosine <= -octant_sine;
        sine <= octant_cosine;
      end
      2'd2: begin
        cosine <= -octant_cosine;
        sine <= -octant_sine;
      end
      default: begin
        cosine <= octant_sine;
        sine <= -octant_cosine;
      end
    endcase
  end

endmodule
