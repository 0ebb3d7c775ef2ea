// One node of the register ring. Frames are two beats (header, then data) in ring_clk; a frame
// that is not for this node leaves two cycles after it arrived, with its hop count decremented.
// A frame for this node is held while a four-phase request and acknowledge crosses to the core
// registers, and leaves with its status set. Once the request is raised, only the acknowledge ends
// the frame, and it tells whether the core side served the request or refused it. The top instance
// also marks the ring busy from a header until both beats have come back from the last partition,
// and ignores beats meanwhile.

module ring_node #(
  parameter bit PARTITION = 1'b1
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic        ring_return_valid,
  output logic        reg_request,
  output logic        reg_write,
  output logic [7:0]  reg_address,
  output logic [15:0] reg_write_data,
  input  logic [15:0] reg_read_data,
  input  logic        reg_error
);

  localparam logic [1:0] COMMAND_READ = 2'd0;
  localparam logic [1:0] COMMAND_BROADCAST = 2'd2;
  localparam logic [1:0] COMMAND_RESERVED = 2'd3;

  localparam logic [1:0] STATUS_SENT = 2'd0;
  localparam logic [1:0] STATUS_DONE = 2'd1;
  localparam logic [1:0] STATUS_REFUSED = 2'd2;
  localparam logic [1:0] STATUS_ERROR = 2'd3;

  localparam logic [3:0] LAST_HOP = 4'(rewa_pkg::PARTITIONS);
  localparam int SYNC_STAGES = 2;
  localparam int SETTLE_BITS = $clog2(SYNC_STAGES + 1);

  typedef enum logic [2:0] {
    FRAME_HEADER,
    FRAME_PASS_DATA,
    FRAME_SERVE_DATA,
    FRAME_REQUEST,
    FRAME_SEND_DATA
  } frame_state_t;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_ISSUED,
    ACCESS_RESPONSE
  } access_state_t;

  // Ring side

  logic         in_valid;
  logic [15:0]  in_data;
  frame_state_t frame_state;
  logic [15:0]  header;
  logic [15:0]  frame_data;
  logic         request;
  logic         acknowledge_ring;
  logic         core_ready_ring;
  logic         ring_busy;

  logic [1:0]   in_command;
  logic [3:0]   in_hop;
  logic [1:0]   in_status;
  logic         header_accept;
  logic         serve_here;
  logic [15:0]  pass_header;

  logic [1:0]   frame_command;
  logic [1:0]   frame_status;
  logic [1:0]   refused_status;
  logic [1:0]   answer_status;

  // Core side

  logic          request_core;
  logic          request_seen_low;
  logic [SETTLE_BITS-1:0] sync_settled;
  logic          acknowledge_core;
  access_state_t access_state;
  logic          serve;
  logic          refuse;
  logic [15:0]   response_data;
  logic          response_error;
  logic          response_refused;

  // Input register

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
    in_data <= ring_in_data;
  end

  // Header decode

  assign in_command = in_data[15:14];
  assign in_hop = in_data[13:10];
  assign in_status = in_data[9:8];

  assign header_accept = in_valid && frame_state == FRAME_HEADER && !ring_busy;

  if (PARTITION) begin : g_partition_decode
    // A broadcast is served by every partition whatever its hop count and status, so the
    // status that reaches the top is the highest code any partition gave.
    always_comb begin
      serve_here = 1'b0;
      pass_header = in_data;
      if (in_command == COMMAND_BROADCAST) begin
        serve_here = 1'b1;
      end else if (in_status != STATUS_SENT) begin
        pass_header = in_data;
      end else if (in_hop != 4'd0) begin
        pass_header[13:10] = in_hop - 4'd1;
      end else if (in_command == COMMAND_RESERVED) begin
        pass_header[9:8] = STATUS_ERROR;
      end else begin
        serve_here = 1'b1;
      end
    end
  end else begin : g_top_decode
    always_comb begin
      serve_here = 1'b0;
      pass_header = in_data;
      if (in_status != STATUS_SENT || in_command == COMMAND_BROADCAST) begin
        pass_header = in_data;
      end else if (in_command == COMMAND_RESERVED || in_hop > LAST_HOP) begin
        pass_header[9:8] = STATUS_ERROR;
      end else if (in_hop != 4'd0) begin
        pass_header[13:10] = in_hop - 4'd1;
      end else begin
        serve_here = 1'b1;
      end
    end
  end

  // Answer status

  assign frame_command = header[15:14];
  assign frame_status = header[9:8];

  always_comb begin
    refused_status = STATUS_REFUSED;
    answer_status = response_error ? STATUS_ERROR : STATUS_DONE;
    if (response_refused) begin
      answer_status = STATUS_REFUSED;
    end
    if (frame_command == COMMAND_BROADCAST) begin
      if (frame_status > refused_status) begin
        refused_status = frame_status;
      end
      if (frame_status > answer_status) begin
        answer_status = frame_status;
      end
    end
  end

  // Frame sequence

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      frame_state <= FRAME_HEADER;
      request <= 1'b0;
      ring_out_valid <= 1'b0;
      ring_out_data <= 16'd0;
    end else begin
      ring_out_valid <= 1'b0;
      case (frame_state)
        FRAME_HEADER: begin
          if (header_accept && serve_here) begin
            header <= in_data;
            frame_state <= FRAME_SERVE_DATA;
          end else if (header_accept) begin
            ring_out_valid <= 1'b1;
            ring_out_data <= pass_header;
            frame_state <= FRAME_PASS_DATA;
          end
        end

        // The beat after a header is its data beat.
        FRAME_PASS_DATA: begin
          ring_out_valid <= 1'b1;
          ring_out_data <= in_data;
          frame_state <= FRAME_HEADER;
        end

        FRAME_SERVE_DATA: begin
          frame_data <= in_data;
          frame_state <= FRAME_REQUEST;
        end

        // A request is raised only after the acknowledge of the previous one has fallen. The
        // ready view lags the core reset by up to three ring cycles, so it may only refuse a
        // frame before the request is raised. After that the acknowledge decides.
        FRAME_REQUEST: begin
          if (request && acknowledge_ring) begin
            request <= 1'b0;
            if (frame_command == COMMAND_READ && !response_refused && !response_error) begin
              frame_data <= response_data;
            end
            ring_out_valid <= 1'b1;
            ring_out_data <= {header[15:10], answer_status, header[7:0]};
            frame_state <= FRAME_SEND_DATA;
          end else if (!request && !core_ready_ring) begin
            ring_out_valid <= 1'b1;
            ring_out_data <= {header[15:10], refused_status, header[7:0]};
            frame_state <= FRAME_SEND_DATA;
          end else if (!acknowledge_ring) begin
            request <= 1'b1;
          end
        end

        FRAME_SEND_DATA: begin
          ring_out_valid <= 1'b1;
          ring_out_data <= frame_data;
          frame_state <= FRAME_HEADER;
        end

        default: begin
          frame_state <= FRAME_HEADER;
        end
      endcase
    end
  end

  // Ring busy at the top

  if (PARTITION) begin : g_no_busy
    logic unused_return;

    assign unused_return = ring_return_valid;
    assign ring_busy = 1'b0;
  end else begin : g_busy
    logic return_second;

    always_ff @(posedge ring_clk) begin
      if (!ring_rst_n) begin
        ring_busy <= 1'b0;
        return_second <= 1'b0;
      end else if (header_accept) begin
        ring_busy <= 1'b1;
        return_second <= 1'b0;
      end else if (ring_busy && ring_return_valid) begin
        ring_busy <= !return_second;
        return_second <= !return_second;
      end
    end
  end

  // Crossing synchronizers

  // The request synchronizer has no reset, so after a core reset the core side sees the true
  // request level and cannot take a request raised before the reset.
  bit_synchronizer #(
    .STAGES    (SYNC_STAGES),
    .USE_RESET (1'b0)
  ) u_request_sync (
    .clock    (core_clk),
    .reset_n  (1'b1),
    .data_in  (request),
    .data_out (request_core)
  );

  bit_synchronizer #(
    .USE_RESET (1'b0)
  ) u_acknowledge_sync (
    .clock    (ring_clk),
    .reset_n  (1'b1),
    .data_in  (acknowledge_core),
    .data_out (acknowledge_ring)
  );

  bit_synchronizer #(
    .USE_RESET (1'b0)
  ) u_core_ready_sync (
    .clock    (ring_clk),
    .reset_n  (1'b1),
    .data_in  (request_seen_low),
    .data_out (core_ready_ring)
  );

  // Core access

  // The core side is ready once it has seen the request low after its reset. The first
  // SYNC_STAGES cycles after the reset are skipped, because the synchronizer still holds request
  // levels sampled during the reset.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_seen_low <= 1'b0;
      sync_settled <= '0;
    end else if (sync_settled != SETTLE_BITS'(SYNC_STAGES)) begin
      sync_settled <= sync_settled + 1'b1;
    end else if (!request_core) begin
      request_seen_low <= 1'b1;
    end
  end

  // A new request is served when the core is out of reset and ready. Any other new request,
  // one that is raised in reset or that was already high when the reset ended, is refused at
  // once, so that no request from before a reset takes effect after it.
  assign serve = core_rst_n && access_state == ACCESS_IDLE && request_core && request_seen_low
                 && !acknowledge_core;
  assign refuse = (!core_rst_n || (access_state == ACCESS_IDLE && !request_seen_low))
                  && request_core && !acknowledge_core;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      access_state <= ACCESS_IDLE;
      reg_request <= 1'b0;
    end else begin
      reg_request <= 1'b0;
      case (access_state)
        ACCESS_IDLE: begin
          if (serve) begin
            reg_request <= 1'b1;
            access_state <= ACCESS_ISSUED;
          end
        end

        ACCESS_ISSUED: begin
          access_state <= ACCESS_RESPONSE;
        end

        ACCESS_RESPONSE: begin
          access_state <= ACCESS_IDLE;
        end

        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // The acknowledge has no reset and keeps working while the core is in reset, so that a
  // request raised before or during a core reset still ends by the handshake. It falls once the
  // request has fallen, which also clears it after power-up or a ring reset.
  always_ff @(posedge core_clk) begin
    if (!request_core) begin
      acknowledge_core <= 1'b0;
    end else if (refuse || (core_rst_n && access_state == ACCESS_RESPONSE)) begin
      acknowledge_core <= 1'b1;
    end
  end

  // Request fields are sampled from ring registers that hold still while the request is high.
  // The response holds still from the acknowledge until the next request.
  always_ff @(posedge core_clk) begin
    if (serve) begin
      reg_write <= frame_command != COMMAND_READ;
      reg_address <= header[7:0];
      reg_write_data <= frame_data;
    end
    if (refuse) begin
      response_refused <= 1'b1;
    end else if (access_state == ACCESS_RESPONSE) begin
      response_data <= reg_read_data;
      response_error <= reg_error;
      response_refused <= 1'b0;
    end
  end

endmodule
