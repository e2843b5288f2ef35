// Solver program: the fixed order of operations and the operands of each term.
// It walks a table of phases, where a phase is one factor operation or a sweep
// over the four sub-bands, and issues a term when its operands are ready.
module arf_solver_sequencer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic        run,

    // operand readiness
    input  logic [5:0]  lower_ready,
    input  logic [5:0]  upper_ready,
    input  logic [15:0] forward_ready,
    input  logic [15:0] scaled_ready,
    input  logic [3:0]  pivot_ready,
    input  logic [3:0]  norm_ready,

    // term
    output logic        issue,
    output logic [1:0]  left_group,
    output logic [3:0]  left_index,
    output logic [1:0]  right_group,
    output logic [3:0]  right_index,
    output logic        half,
    output logic        negate0,
    output logic        negate1,
    output logic        first,
    output logic        last,
    output logic        dot,
    output logic        weight,
    output logic [2:0]  init_group,
    output logic [3:0]  init_index,
    output logic [2:0]  dest_group,
    output logic [3:0]  dest_index
);

    import arf_solver_pkg::*;

    localparam int PHASES = 24;

    typedef enum logic [2:0] {
        KIND_L,
        KIND_D,
        KIND_U,
        KIND_Z,
        KIND_Y,
        KIND_Q,
        KIND_V,
        KIND_W
    } kind_t;

    typedef struct packed {
        kind_t      kind;
        logic [1:0] row;
        logic [1:0] column;
        logic       sweep;
    } phase_t;

    // program
    // Factor steps are placed between the sub-band sweeps so that the sweeps
    // cover the divider and pipeline latency of the factorization.
    function automatic phase_t program_phase(input logic [4:0] phase);
        case (phase)
            5'd0:    return '{KIND_L, 2'd1, 2'd0, 1'b0};
            5'd1:    return '{KIND_L, 2'd2, 2'd0, 1'b0};
            5'd2:    return '{KIND_L, 2'd3, 2'd0, 1'b0};
            5'd3:    return '{KIND_D, 2'd1, 2'd1, 1'b0};
            5'd4:    return '{KIND_U, 2'd2, 2'd1, 1'b0};
            5'd5:    return '{KIND_U, 2'd3, 2'd1, 1'b0};
            5'd6:    return '{KIND_Z, 2'd1, 2'd0, 1'b1};
            5'd7:    return '{KIND_Y, 2'd0, 2'd0, 1'b1};
            5'd8:    return '{KIND_L, 2'd2, 2'd1, 1'b0};
            5'd9:    return '{KIND_L, 2'd3, 2'd1, 1'b0};
            5'd10:   return '{KIND_D, 2'd2, 2'd2, 1'b0};
            5'd11:   return '{KIND_U, 2'd3, 2'd2, 1'b0};
            5'd12:   return '{KIND_Z, 2'd2, 2'd0, 1'b1};
            5'd13:   return '{KIND_L, 2'd3, 2'd2, 1'b0};
            5'd14:   return '{KIND_D, 2'd3, 2'd3, 1'b0};
            5'd15:   return '{KIND_Y, 2'd1, 2'd0, 1'b1};
            5'd16:   return '{KIND_Z, 2'd3, 2'd0, 1'b1};
            5'd17:   return '{KIND_Y, 2'd2, 2'd0, 1'b1};
            5'd18:   return '{KIND_Y, 2'd3, 2'd0, 1'b1};
            5'd19:   return '{KIND_Q, 2'd0, 2'd0, 1'b1};
            5'd20:   return '{KIND_V, 2'd2, 2'd0, 1'b1};
            5'd21:   return '{KIND_V, 2'd1, 2'd0, 1'b1};
            5'd22:   return '{KIND_V, 2'd0, 2'd0, 1'b1};
            default: return '{KIND_W, 2'd0, 2'd0, 1'b1};
        endcase
    endfunction

    // slot of a lower pair, in the order 10 20 30 21 31 32
    function automatic logic [3:0] pair(input logic [1:0] row, input logic [1:0] column);
        case (column)
            2'd0:    return {2'b00, row} - 4'd1;
            2'd1:    return {2'b00, row} + 4'd1;
            default: return 4'd5;
        endcase
    endfunction

    logic [4:0] phase;
    logic       finished;
    logic [1:0] band;
    logic [1:0] element;
    logic [1:0] term;
    logic       second;

    phase_t     current;
    logic [1:0] row;
    logic [1:0] column;
    logic [1:0] inner;
    logic [1:0] last_term;
    logic       complex_term;
    logic [3:0] band_slot;

    assign current = program_phase(phase);
    assign row = (current.kind == KIND_W) ? element : current.row;
    assign column = current.column;
    assign inner = (current.kind == KIND_V) ? 2'd3 - term : term;
    assign band_slot = {band, 2'b00};

    always_comb begin
        case (current.kind)
            KIND_D:  last_term = column - 2'd1;
            KIND_U:  last_term = column - 2'd1;
            KIND_Z:  last_term = row - 2'd1;
            KIND_Q:  last_term = 2'd3;
            KIND_V:  last_term = 2'd2 - row;
            default: last_term = 2'd0;
        endcase
    end

    assign complex_term = (current.kind == KIND_U) || (current.kind == KIND_Z) || (current.kind == KIND_V);

    // operands of the current term
    always_comb begin
        left_group = LEFT_LOWER;
        left_index = 4'd0;
        right_group = RIGHT_UPPER;
        right_index = 4'd0;
        init_group = INIT_NONE;
        init_index = 4'd0;
        dest_group = DEST_LOWER;
        dest_index = 4'd0;
        dot = 1'b0;
        weight = 1'b0;
        negate0 = 1'b0;
        negate1 = 1'b0;

        case (current.kind)
            KIND_L: begin
                left_group = LEFT_PIVOT;
                left_index = {2'b00, column};
                right_group = RIGHT_UPPER;
                right_index = pair(row, column);
                dest_group = DEST_LOWER;
                dest_index = pair(row, column);
            end
            KIND_D: begin
                left_group = LEFT_LOWER;
                left_index = pair(column, inner);
                right_group = RIGHT_UPPER;
                right_index = pair(column, inner);
                init_group = INIT_DIAGONAL;
                init_index = {2'b00, column};
                dest_group = DEST_PIVOT;
                dest_index = {2'b00, column};
                dot = 1'b1;
                negate0 = 1'b1;
                negate1 = 1'b1;
            end
            KIND_U: begin
                left_group = LEFT_LOWER;
                left_index = pair(row, inner);
                right_group = RIGHT_UPPER;
                right_index = pair(column, inner);
                init_group = INIT_UPPER;
                init_index = pair(row, column);
                dest_group = DEST_UPPER;
                dest_index = pair(row, column);
                negate0 = 1'b1;
                negate1 = second;
            end
            KIND_Z: begin
                left_group = LEFT_LOWER;
                left_index = pair(row, inner);
                right_group = RIGHT_FORWARD;
                right_index = band_slot | {2'b00, inner};
                init_group = INIT_FORWARD;
                init_index = band_slot | {2'b00, row};
                dest_group = DEST_FORWARD;
                dest_index = band_slot | {2'b00, row};
                negate0 = !second;
                negate1 = 1'b1;
            end
            KIND_Y: begin
                left_group = LEFT_PIVOT;
                left_index = {2'b00, row};
                right_group = RIGHT_FORWARD;
                right_index = band_slot | {2'b00, row};
                dest_group = DEST_SCALED;
                dest_index = band_slot | {2'b00, row};
            end
            KIND_Q: begin
                left_group = LEFT_SCALED;
                left_index = band_slot | {2'b00, inner};
                right_group = RIGHT_FORWARD;
                right_index = band_slot | {2'b00, inner};
                dest_group = DEST_NORM;
                dest_index = {2'b00, band};
                dot = 1'b1;
            end
            KIND_V: begin
                left_group = LEFT_LOWER;
                left_index = pair(inner, row);
                right_group = RIGHT_SCALED;
                right_index = band_slot | {2'b00, inner};
                init_group = INIT_SCALED;
                init_index = band_slot | {2'b00, row};
                dest_group = DEST_SCALED;
                dest_index = band_slot | {2'b00, row};
                negate0 = 1'b1;
                negate1 = !second;
            end
            default: begin
                left_group = LEFT_NORM;
                left_index = {2'b00, band};
                right_group = RIGHT_SCALED;
                right_index = band_slot | {2'b00, row};
                dest_group = DEST_FORWARD;
                dest_index = band_slot | {2'b00, row};
                weight = 1'b1;
            end
        endcase
    end

    // readiness
    logic left_ok;
    logic right_ok;
    logic init_ok;

    always_comb begin
        case (left_group)
            LEFT_LOWER:  left_ok = lower_ready[left_index];
            LEFT_PIVOT:  left_ok = pivot_ready[left_index[1:0]];
            LEFT_NORM:   left_ok = norm_ready[left_index[1:0]];
            default:     left_ok = scaled_ready[left_index];
        endcase
        case (right_group)
            RIGHT_UPPER:   right_ok = upper_ready[right_index];
            RIGHT_FORWARD: right_ok = forward_ready[right_index];
            default:       right_ok = scaled_ready[right_index];
        endcase
        case (init_group)
            INIT_UPPER:   init_ok = upper_ready[init_index];
            INIT_FORWARD: init_ok = forward_ready[init_index];
            INIT_SCALED:  init_ok = scaled_ready[init_index];
            default:      init_ok = 1'b1;
        endcase
    end

    assign first = (term == 2'd0) && !second;
    assign last = (term == last_term) && (second || !complex_term);
    assign half = second;
    assign finished = (phase == 5'(PHASES));
    assign issue = run && !finished && left_ok && right_ok && (init_ok || !first);

    // advance
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 5'd0;
            band <= 2'd0;
            element <= 2'd0;
            term <= 2'd0;
            second <= 1'b0;
        end else if (clear) begin
            phase <= 5'd0;
            band <= 2'd0;
            element <= 2'd0;
            term <= 2'd0;
            second <= 1'b0;
        end else if (issue) begin
            if (complex_term && !second) begin
                second <= 1'b1;
            end else if (!last) begin
                second <= 1'b0;
                term <= term + 2'd1;
            end else begin
                second <= 1'b0;
                term <= 2'd0;
                if (current.kind == KIND_W) begin
                    element <= element + 2'd1;
                    if (element == 2'd3) begin
                        band <= band + 2'd1;
                        if (band == 2'd3) begin
                            phase <= phase + 5'd1;
                        end
                    end
                end else if (current.sweep) begin
                    band <= band + 2'd1;
                    if (band == 2'd3) begin
                        phase <= phase + 5'd1;
                    end
                end else begin
                    phase <= phase + 5'd1;
                end
            end
        end
    end

endmodule
