// =============================================================================
// ring_node.v: register ring node with core handshake
// =============================================================================

module ring_node #(
    parameter [7:0] NODE_ID      = 8'h00,
    parameter       READ_LATENCY = 1
) (
    input            ring_clk,
    input            ring_reset_n,
    input            core_clk,
    input            core_reset_n,

    input            ring_in_valid,
    input      [7:0] ring_in_data,
    output reg       ring_out_valid,
    output reg [7:0] ring_out_data,

    output           core_request,
    output           core_write,
    output     [6:0] core_address,
    output     [7:0] core_write_data,
    input      [7:0] core_read_data,
    input            core_known
);

    // ------------------------------------------------------------------------
    // Ring domain
    // ------------------------------------------------------------------------

    localparam [2:0] STATE_RECEIVE = 3'd0;
    localparam [2:0] STATE_START   = 3'd1;
    localparam [2:0] STATE_WAIT    = 3'd2;
    localparam [2:0] STATE_REQUEST = 3'd3;
    localparam [2:0] STATE_EMIT    = 3'd4;

    localparam [1:0] CODE_DONE     = 2'd1;
    localparam [1:0] CODE_RESET    = 2'd2;
    localparam [1:0] CODE_UNKNOWN  = 2'd3;

    reg       port_ring_valid;
    reg [7:0] port_ring_data;
    reg [1:0] byte_count;
    reg       addressed;
    reg [2:0] state;
    reg       request;
    reg       frame_write;
    reg [6:0] frame_address;
    reg [7:0] frame_data;
    reg [1:0] frame_code;

    wire       acknowledge_ring;
    wire       core_running_ring;
    reg        acknowledge;
    reg  [7:0] response_data;
    reg        response_known;

    wire [6:0] hop_count = port_ring_data[6:0];
    wire       hop_done  = port_ring_data[7];

    // input register
    always @(posedge ring_clk) begin
        if (!ring_reset_n)
            port_ring_valid <= 1'b0;
        else
            port_ring_valid <= ring_in_valid;
    end

    always @(posedge ring_clk) begin
        port_ring_data <= ring_in_data;
    end

    // handshake synchronizers
    sync_2ff u_sync_acknowledge (
        .clock    (ring_clk),
        .reset_n  (1'b1),
        .data_in  (acknowledge),
        .data_out (acknowledge_ring)
    );

    sync_2ff u_sync_core_running (
        .clock    (ring_clk),
        .reset_n  (1'b1),
        .data_in  (core_reset_n),
        .data_out (core_running_ring)
    );

    // frame control
    always @(posedge ring_clk) begin
        if (!ring_reset_n) begin
            byte_count <= 2'd0;
            addressed <= 1'b0;
            state <= STATE_RECEIVE;
            request <= 1'b0;
            ring_out_valid <= 1'b0;
            ring_out_data <= 8'd0;
        end else begin
            ring_out_valid <= 1'b0;

            case (state)
                STATE_RECEIVE: begin
                    if (port_ring_valid) begin
                        byte_count <= byte_count + 2'd1;

                        if (byte_count == 2'd0) begin
                            addressed <= !hop_done && hop_count == 7'd0;
                            ring_out_valid <= hop_done || hop_count != 7'd0;
                            ring_out_data <= hop_done ? port_ring_data : {1'b0, hop_count - 7'd1};
                        end else if (!addressed) begin
                            ring_out_valid <= 1'b1;
                            ring_out_data <= port_ring_data;
                        end else if (byte_count == 2'd3) begin
                            state <= STATE_START;
                        end
                    end
                end

                STATE_START: begin
                    if (frame_address == 7'd0)
                        state <= STATE_EMIT;
                    else if (!core_running_ring)
                        state <= STATE_EMIT;
                    else
                        state <= STATE_WAIT;
                end

                // The acknowledge of an earlier handshake may still be high after
                // a ring reset, so a new request waits until it is seen low.
                STATE_WAIT: begin
                    if (!core_running_ring) begin
                        state <= STATE_EMIT;
                    end else if (!acknowledge_ring) begin
                        request <= 1'b1;
                        state <= STATE_REQUEST;
                    end
                end

                // A core reset during the handshake ends it with code 2, because the
                // core side will not acknowledge until it has seen the request low.
                STATE_REQUEST: begin
                    if (acknowledge_ring || !core_running_ring) begin
                        request <= 1'b0;
                        state <= STATE_EMIT;
                    end
                end

                STATE_EMIT: begin
                    byte_count <= byte_count + 2'd1;
                    ring_out_valid <= 1'b1;

                    case (byte_count)
                        2'd0: ring_out_data <= 8'h80;
                        2'd1: ring_out_data <= {frame_write, frame_address};
                        2'd2: ring_out_data <= frame_data;
                        default: ring_out_data <= {6'd0, frame_code};
                    endcase

                    if (byte_count == 2'd3)
                        state <= STATE_RECEIVE;
                end

                default: begin
                    state <= STATE_RECEIVE;
                end
            endcase
        end
    end

    // frame contents
    always @(posedge ring_clk) begin
        if (state == STATE_RECEIVE && port_ring_valid && addressed && byte_count == 2'd1) begin
            frame_write <= port_ring_data[7];
            frame_address <= port_ring_data[6:0];
        end

        if (state == STATE_RECEIVE && port_ring_valid && addressed && byte_count == 2'd2)
            frame_data <= port_ring_data;

        if (state == STATE_START && frame_address == 7'd0) begin
            frame_data <= NODE_ID;
            frame_code <= CODE_DONE;
        end else if ((state == STATE_START || state == STATE_WAIT) && !core_running_ring) begin
            frame_code <= CODE_RESET;
        end else if (state == STATE_REQUEST && acknowledge_ring) begin
            if (response_known)
                frame_data <= response_data;
            frame_code <= response_known ? CODE_DONE : CODE_UNKNOWN;
        end else if (state == STATE_REQUEST && !core_running_ring) begin
            frame_code <= CODE_RESET;
        end
    end

    // ------------------------------------------------------------------------
    // Core domain
    // ------------------------------------------------------------------------

    wire request_core;
    reg  armed;
    reg  accessing;
    wire responding;

    sync_2ff u_sync_request (
        .clock    (core_clk),
        .reset_n  (1'b1),
        .data_in  (request),
        .data_out (request_core)
    );

    // The address, write bit and data are held by the ring side for the whole
    // handshake, so they cross as bundled data under the request.
    assign core_request    = request_core && armed && !acknowledge && !accessing && !responding;
    assign core_write      = frame_write;
    assign core_address    = frame_address;
    assign core_write_data = frame_data;

    // handshake, core side
    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            armed <= 1'b0;
            accessing <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            accessing <= core_request;

            if (!request_core) begin
                armed <= 1'b1;
                acknowledge <= 1'b0;
            end else if (responding) begin
                acknowledge <= 1'b1;
            end
        end
    end

    // Take the read data READ_LATENCY cycles after the access, so that it
    // holds the register's value after a write. The top level uses two,
    // because its LOOP_MAX clear is registered before it reaches the
    // monitor at the centre.
    generate
        if (READ_LATENCY > 1) begin : g_late_read
            reg read_delayed;

            always @(posedge core_clk) begin
                if (!core_reset_n)
                    read_delayed <= 1'b0;
                else
                    read_delayed <= accessing;
            end

            assign responding = read_delayed;
        end else begin : g_early_read
            assign responding = accessing;
        end
    endgenerate

    always @(posedge core_clk) begin
        if (responding) begin
            response_data <= core_read_data;
            response_known <= core_known;
        end
    end

endmodule
