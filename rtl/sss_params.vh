// Sizing and format constants shared by sss_top and sss_tile.

`ifndef SSS_PARAMS_VH
`define SSS_PARAMS_VH

// SIZING
`define SSS_CELLS_PER_CYCLE 2            // cells a tile takes each step
`define SSS_MAP_ROWS 128
`define SSS_MAP_COLS 128
`define SSS_STRIP_COLS 32
`define SSS_SLOT_STEPS (`SSS_STRIP_COLS / `SSS_CELLS_PER_CYCLE)
`define SSS_MAP_BEATS (`SSS_MAP_ROWS * `SSS_SLOT_STEPS)

// HALO EXCHANGE
`define SSS_HALO_LATENCY 2               // sender output register and one feeder register
`define SSS_HALO_WIDTH 10                // {distance[7:0], mask[1:0]}
`define SSS_HALO_EDGE 10'b00000000_11    // outside the map: hazard, distance 0
`define SSS_ELEV_EDGE 16'hFFFF           // outside the map: no data

// MASK SCHEDULE
// Earliest step allowed by the front end: row r+7 is in the window file at step 16 r + 153.
`define SSS_DILATE_STEP 155              // dilated_mask holds row r pair k in step SSS_DILATE_STEP + 16 r + k

// BACK END SCHEDULE
`define SSS_WAVEFRONT_STEPS (`SSS_SLOT_STEPS + `SSS_HALO_LATENCY)   // offset between neighbouring tiles
`define SSS_FORWARD_STEP (`SSS_DILATE_STEP + 1)                    // tile 0 computes row 0, pair 0
`define SSS_BACKWARD_STEP (`SSS_FORWARD_STEP + `SSS_MAP_BEATS + 3 * `SSS_WAVEFRONT_STEPS + 1)   // tile 3 computes row 127, pair 15
`define SSS_MAP_STEPS (`SSS_BACKWARD_STEP + `SSS_MAP_BEATS + 3 * `SSS_WAVEFRONT_STEPS + 1)

`endif
