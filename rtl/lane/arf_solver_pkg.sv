// Register file groups shared by the solver sequencer and datapath.
package arf_solver_pkg;

    // left multiplier port
    localparam logic [1:0] LEFT_LOWER = 2'd0;
    localparam logic [1:0] LEFT_PIVOT = 2'd1;
    localparam logic [1:0] LEFT_NORM = 2'd2;
    localparam logic [1:0] LEFT_SCALED = 2'd3;

    // right multiplier port
    localparam logic [1:0] RIGHT_UPPER = 2'd0;
    localparam logic [1:0] RIGHT_FORWARD = 2'd1;
    localparam logic [1:0] RIGHT_SCALED = 2'd2;

    // accumulator start value
    localparam logic [2:0] INIT_NONE = 3'd0;
    localparam logic [2:0] INIT_DIAGONAL = 3'd1;
    localparam logic [2:0] INIT_UPPER = 3'd2;
    localparam logic [2:0] INIT_FORWARD = 3'd3;
    localparam logic [2:0] INIT_SCALED = 3'd4;

    // result destination
    localparam logic [2:0] DEST_LOWER = 3'd0;
    localparam logic [2:0] DEST_UPPER = 3'd1;
    localparam logic [2:0] DEST_FORWARD = 3'd2;
    localparam logic [2:0] DEST_SCALED = 3'd3;
    localparam logic [2:0] DEST_PIVOT = 3'd4;
    localparam logic [2:0] DEST_NORM = 3'd5;

endpackage
