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

`endif
