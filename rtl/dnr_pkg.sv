// ----------------------------------------------------------------------------
// dnr_pkg.sv: sizing parameter and reset constants
// ----------------------------------------------------------------------------

package dnr_pkg;

  // sizing
  parameter int NSCALES = 2;

  // table logarithm
  localparam int LN2 = 710;

  // threshold reset values
  localparam logic [15:0] THR_SHORT_RESET  = 16'd8192;
  localparam logic [15:0] THR_MEDIUM_RESET = 16'd6144;
  localparam logic [15:0] THR_WHOLE_RESET  = 16'd5120;
  localparam logic [15:0] THR_OLDER_RESET  = 16'd5120;
  localparam logic [3:0]  NBR_THR_RESET    = 4'd4;

  // LOG table reset values, round(1024 ln(1 + j/64))
  localparam logic [9:0] LOG_RESET [0:63] = '{
    10'd0,   10'd16,  10'd32,  10'd47,  10'd62,  10'd77,  10'd92,  10'd106,
    10'd121, 10'd135, 10'd149, 10'd162, 10'd176, 10'd189, 10'd203, 10'd216,
    10'd228, 10'd241, 10'd254, 10'd266, 10'd278, 10'd291, 10'd303, 10'd314,
    10'd326, 10'd338, 10'd349, 10'd360, 10'd372, 10'd383, 10'd394, 10'd404,
    10'd415, 10'd426, 10'd436, 10'd447, 10'd457, 10'd467, 10'd477, 10'd487,
    10'd497, 10'd507, 10'd517, 10'd526, 10'd536, 10'd545, 10'd555, 10'd564,
    10'd573, 10'd582, 10'd591, 10'd600, 10'd609, 10'd618, 10'd626, 10'd635,
    10'd644, 10'd652, 10'd661, 10'd669, 10'd677, 10'd685, 10'd694, 10'd702
  };

  // CX table reset values, round(1024 C(x)), signed
  localparam logic signed [14:0] CX_RESET [0:15] = '{
    15'sd0,      -15'sd3762,  -15'sd6031,  -15'sd7686,
    -15'sd8907,  -15'sd9777,  -15'sd10337, -15'sd10613,
    -15'sd10613, -15'sd10337, -15'sd9777,  -15'sd8907,
    -15'sd7686,  -15'sd6031,  -15'sd3762,  15'sd0
  };

endpackage
