// ----------------------------------------------------------------------------
// meq_tile_cmul.sv
// Four real terms of one complex coefficient-sample product
// ----------------------------------------------------------------------------

module meq_tile_cmul (
  input  logic [15:0] coef,
  input  logic [13:0] sample,
  output logic [55:0] terms
);

  logic signed [7:0]  coef_re;
  logic signed [7:0]  coef_im;
  logic signed [6:0]  sample_re;
  logic signed [6:0]  sample_im;
  logic signed [13:0] term_re_re;
  logic signed [13:0] term_im_im;
  logic signed [13:0] term_re_im;
  logic signed [13:0] term_im_re;

  assign coef_re   = coef[7:0];
  assign coef_im   = coef[15:8];
  assign sample_re = sample[6:0];
  assign sample_im = sample[13:7];

  // Terms are negated, so that they lie in [-8192, 8128] and fit 14 bits
  // (the product of -128 and -64 alone would need 15)
  assign term_re_re = -(coef_re * sample_re);
  assign term_im_im = -(coef_im * sample_im);
  assign term_re_im = -(coef_re * sample_im);
  assign term_im_re = -(coef_im * sample_re);

  assign terms = {term_im_re, term_re_im, term_im_im, term_re_re};

endmodule
