// Gradients and 3 x 3 extremes of one cell from the terms of its three columns.

module sss_tile_mask_cell (
  input  wire [67:0] west_terms,
  input  wire [67:0] centre_terms,
  input  wire [67:0] east_terms,
  output wire [70:0] cell_terms        // {no_data, minimum, maximum, gradient_y, gradient_x}
);

  // COLUMN FIELDS
  wire [17:0] west_sum = west_terms[17:0];
  wire [17:0] east_sum = east_terms[17:0];
  wire [16:0] west_difference = west_terms[34:18];
  wire [16:0] centre_difference = centre_terms[34:18];
  wire [16:0] east_difference = east_terms[34:18];
  wire [15:0] west_max = west_terms[50:35];
  wire [15:0] centre_max = centre_terms[50:35];
  wire [15:0] east_max = east_terms[50:35];
  wire [15:0] west_min = west_terms[66:51];
  wire [15:0] centre_min = centre_terms[66:51];
  wire [15:0] east_min = east_terms[66:51];

  // SOBEL
  // Both gradients fit 19 bits in two's complement (at most 4 x 65535 either way).
  wire [18:0] gradient_x = {1'b0, east_sum} - {1'b0, west_sum};
  wire [18:0] gradient_y = {{2{west_difference[16]}}, west_difference}
                         + {centre_difference[16], centre_difference, 1'b0}
                         + {{2{east_difference[16]}}, east_difference};

  // EXTREMES
  wire west_over_centre_max = west_max > centre_max;
  wire west_over_east_max = west_max > east_max;
  wire centre_over_east_max = centre_max > east_max;
  wire west_over_centre_min = west_min > centre_min;
  wire west_over_east_min = west_min > east_min;
  wire centre_over_east_min = centre_min > east_min;
  wire west_is_max = west_over_centre_max & west_over_east_max;
  wire centre_is_max = ~west_over_centre_max & centre_over_east_max;
  wire west_is_min = ~west_over_centre_min & ~west_over_east_min;
  wire centre_is_min = west_over_centre_min & ~centre_over_east_min;
  wire [15:0] cell_max = west_is_max ? west_max : (centre_is_max ? centre_max : east_max);
  wire [15:0] cell_min = west_is_min ? west_min : (centre_is_min ? centre_min : east_min);

  wire no_data = west_terms[67] | centre_terms[67] | east_terms[67];

  assign cell_terms = {no_data, cell_min, cell_max, gradient_y, gradient_x};

endmodule
