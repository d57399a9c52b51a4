// Vertical terms of one column over three rows, shared by the cells on either side.

module sss_tile_mask_column (
  input  wire [15:0] elevation_old,    // row R-2
  input  wire [15:0] elevation_mid,    // row R-1
  input  wire [15:0] elevation_new,    // row R
  output wire [67:0] column_terms      // {no_data, minimum, maximum, difference, sum}
);

  // SOBEL TERMS
  wire [17:0] column_sum = {2'b00, elevation_old} + {1'b0, elevation_mid, 1'b0} + {2'b00, elevation_new};
  wire [16:0] column_difference = {1'b0, elevation_new} - {1'b0, elevation_old};

  // EXTREMES
  wire old_over_mid = elevation_old > elevation_mid;
  wire old_over_new = elevation_old > elevation_new;
  wire mid_over_new = elevation_mid > elevation_new;
  wire old_is_max = old_over_mid & old_over_new;
  wire mid_is_max = ~old_over_mid & mid_over_new;
  wire old_is_min = ~old_over_mid & ~old_over_new;
  wire mid_is_min = old_over_mid & ~mid_over_new;
  wire [15:0] column_max = old_is_max ? elevation_old : (mid_is_max ? elevation_mid : elevation_new);
  wire [15:0] column_min = old_is_min ? elevation_old : (mid_is_min ? elevation_mid : elevation_new);

  // NO DATA
  wire no_data = (&elevation_old) | (&elevation_mid) | (&elevation_new);

  assign column_terms = {no_data, column_min, column_max, column_difference, column_sum};

endmodule
