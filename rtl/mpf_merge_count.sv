// Merger thermometer count

module mpf_merge_count (
  input  logic [7:0] bits,
  output logic [4:1] at_least
);

  logic [1:0][4:1] half;

  // Count each half of four bits
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic a;
    logic b;
    logic c;
    logic d;

    assign a = bits[h*4];
    assign b = bits[h*4+1];
    assign c = bits[h*4+2];
    assign d = bits[h*4+3];

    assign half[h][1] = a | b | c | d;
    assign half[h][2] = (a & b) | (c & d) | ((a | b) & (c | d));
    assign half[h][3] = (a & b & (c | d)) | (c & d & (a | b));
    assign half[h][4] = a & b & c & d;
  end

  // Merge the halves, saturating at four
  assign at_least[1] = half[0][1] | half[1][1];
  assign at_least[2] = half[0][2] | half[1][2] | (half[0][1] & half[1][1]);
  assign at_least[3] = half[0][3] | half[1][3] | (half[0][2] & half[1][1]) | (half[0][1] & half[1][2]);
  assign at_least[4] = half[0][4] | half[1][4] | (half[0][3] & half[1][1]) | (half[0][2] & half[1][2]) | (half[0][1] & half[1][3]);

endmodule
