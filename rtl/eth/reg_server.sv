// Register protocol server: checks requests, carries them out on the register bus and keeps the last reply.
module reg_server
  import eth_pkg::*;
(
  // RECEIVE SIDE (eth_rx_clk)
  input  logic        rx_clk,
  input  logic        rx_reset,
  input  logic        request_write_reset,    // request FIFO, rx side
  input  logic        payload_valid,
  input  logic        payload_first,
  input  logic [7:0]  payload_data,
  input  logic [15:0] payload_length,
  input  logic        payload_end,
  input  logic        payload_good,
  input  logic [47:0] source_mac,
  input  logic [31:0] source_ip,
  input  logic [15:0] source_port,

  // REGISTER BUS (ctrl_clk)
  input  logic        ctrl_clk,
  input  logic        ctrl_reset,
  input  logic        request_read_reset,     // request FIFO, ctrl side
  input  logic        reply_write_reset,      // reply FIFO, ctrl side
  output logic        bus_request,
  output logic        bus_write,
  output logic [23:0] bus_address,
  output logic [31:0] bus_write_data,
  input  logic        bus_done,
  input  logic [31:0] bus_read_data,
  input  logic [1:0]  bus_status,
  output logic        start_capture,
  output logic        drain_valid,            // a destination has been captured
  output logic [47:0] drain_mac,
  output logic [31:0] drain_ip,
  output logic [15:0] drain_port,

  // REPLY FRAMES (eth_tx_clk)
  input  logic        tx_clk,
  input  logic        reply_read_reset,       // reply FIFO, tx side
  output logic        reply_valid,
  input  logic        reply_ready,
  output logic [31:0] reply_data
);

  localparam logic [23:0] CONTROL_ADDRESS = 24'h000010;
  localparam logic [1:0]  STATUS_OK = 2'd0;

  // REQUEST CHECK (eth_rx_clk)
  // The request FIFO holds the source MAC, port and IP, the sequence number,
  // the count and then the operations, one 32-bit word each.
  logic [3:0]  offset;            // payload byte, saturating at 15
  logic [3:0]  next_offset;
  logic        in_operations;
  logic [2:0]  phase;             // byte within an operation
  logic [2:0]  next_phase;
  logic        frame_ok;
  logic [31:0] sequence_in;
  logic [5:0]  count_in;
  logic [23:0] word_in;
  logic [7:0]  length_count;      // operations that the UDP length allows
  logic        length_fits;       // the UDP length is 12 + 8n with n from 1 to 32
  logic        queue_write;
  logic        queue_first;
  logic [31:0] queue_data;
  logic        queue_commit;
  logic        queue_discard;
  logic        request_valid;
  logic        request_ready;
  logic [31:0] request_data;

  assign next_offset = payload_first ? 4'd0 : offset;
  assign next_phase  = payload_first ? 3'd4 : phase;

  always_ff @(posedge rx_clk or posedge rx_reset) begin
    if (rx_reset) begin
      offset        <= '0;
      in_operations <= 1'b0;
      phase         <= '0;
      frame_ok      <= 1'b0;
      sequence_in   <= '0;
      count_in      <= '0;
      word_in       <= '0;
      length_count  <= '0;
      length_fits   <= 1'b0;
      queue_write   <= 1'b0;
      queue_first   <= 1'b0;
      queue_commit  <= 1'b0;
      queue_discard <= 1'b0;
    end else begin
      queue_write   <= 1'b0;
      queue_first   <= 1'b0;
      queue_commit  <= payload_end && payload_good && frame_ok;
      queue_discard <= payload_end && !(payload_good && frame_ok);

      if (payload_valid && payload_first) begin
        length_count <= 8'((payload_length - 16'd12) >> 3);
        length_fits  <= payload_length[2:0] == 3'd4 && payload_length >= 16'd20
                        && payload_length <= 16'(12 + 8 * MAX_OPERATIONS);
      end

      if (payload_valid) begin
        phase   <= next_phase + 1'b1;
        word_in <= {payload_data, word_in[23:8]};

        if (payload_first || offset != 4'hF) offset <= next_offset + 1'b1;
        if (payload_first)                   in_operations <= 1'b0;
        else if (next_offset == 4'd11)       in_operations <= 1'b1;

        // HEADER
        case (next_offset)
          4'd0: frame_ok <= payload_data == FRAME_MAGIC[7:0];
          4'd1: if (payload_data != FRAME_MAGIC[15:8]) frame_ok <= 1'b0;
          4'd2: if (payload_data != FRAME_VERSION) frame_ok <= 1'b0;
          4'd3: if (payload_data != TYPE_REQUEST) frame_ok <= 1'b0;
          4'd8: begin
            count_in <= payload_data[5:0];
            if (!length_fits || payload_data != length_count) frame_ok <= 1'b0;
          end
          default: ;
        endcase
        if (next_offset[3:2] == 2'b01) sequence_in <= {payload_data, sequence_in[31:8]};

        // FIFO WORDS
        // The five address and header words go in while bytes 9 to 13 pass,
        // before the first operation word is complete.
        if (frame_ok && !payload_first) begin
          queue_write <= next_offset >= 4'd9 && next_offset <= 4'd13;
          queue_first <= next_offset == 4'd9;
          if (in_operations && phase[1:0] == 2'd3) queue_write <= 1'b1;
        end

        // Operation codes other than read and write make the whole frame malformed.
        if (in_operations && phase == 3'd3 && payload_data[7:1] != 7'd0) frame_ok <= 1'b0;
      end
    end
  end

  // The word is chosen from the byte offset alone, without the frame checks
  // or the first-byte case, because the FIFO takes it only with queue_write.
  always_ff @(posedge rx_clk or posedge rx_reset) begin
    if (rx_reset) begin
      queue_data <= '0;
    end else if (in_operations && phase[1:0] == 2'd3) begin
      queue_data <= {payload_data, word_in};
    end else begin
      case (offset)
        4'd9:    queue_data <= source_mac[31:0];
        4'd10:   queue_data <= {source_port, source_mac[47:32]};
        4'd11:   queue_data <= source_ip;
        4'd12:   queue_data <= sequence_in;
        default: queue_data <= {26'd0, count_in};
      endcase
    end
  end

  eth_frame_fifo #(.WIDTH(32), .ADDRESS_WIDTH(9)) request_queue (
    .write_clk    (rx_clk),
    .write_reset  (request_write_reset),
    .write_valid  (queue_write),
    .write_first  (queue_first),
    .write_data   (queue_data),
    .write_commit (queue_commit),
    .write_discard(queue_discard),
    /* verilator lint_off PINCONNECTEMPTY */
    .write_room   (),
    /* verilator lint_on PINCONNECTEMPTY */
    .read_clk     (ctrl_clk),
    .read_reset   (request_read_reset),
    .read_valid   (request_valid),
    .read_ready   (request_ready),
    .read_data    (request_data)
  );

  // EXECUTION (ctrl_clk)
  // The scratch RAM keeps the request's operations in words 0 to 63 and the
  // stored reply's in words 64 to 127, so a new request never overwrites the
  // reply that a repeat may still ask for before it is carried out.
  typedef enum logic [3:0] {
    IDLE, LOAD, DECIDE, FETCH_ADDRESS, FETCH_DATA, SETUP, WAIT, STORE_ADDRESS, STORE_DATA,
    REPLY_WAIT, REPLY, COMMIT
  } state_t;

  state_t      state;
  logic [6:0]  word_index;
  logic [4:0]  operation;
  logic [47:0] client_mac;
  logic [31:0] client_ip;
  logic [15:0] client_port;
  logic [31:0] request_sequence;
  logic [5:0]  request_count;
  logic        stored_valid;
  logic [31:0] stored_sequence;
  logic [5:0]  stored_count;
  logic [24:0] operation_word;
  logic        request_lost;      // the request FIFO was reset under a load
  logic [1:0]  result_status;
  logic [31:0] result_data;

  (* ram_style = "block" *) logic [31:0] scratch [128];
  logic [6:0]  scratch_address;
  logic        scratch_write;
  logic [31:0] scratch_write_data;
  logic [31:0] scratch_read_data;

  logic        reply_write;
  logic        reply_first;
  logic [31:0] reply_write_data;
  logic [9:0]  reply_room;
  logic [6:0]  reply_words;

  assign request_ready = state == LOAD;
  assign reply_words   = 7'd5 + {stored_count, 1'b0};

  always_comb begin
    scratch_write      = 1'b0;
    scratch_address    = {1'b0, 6'(word_index - 7'd5)};
    scratch_write_data = request_data;
    case (state)
      LOAD:          scratch_write = request_valid && word_index >= 7'd5;
      FETCH_ADDRESS: scratch_address = {1'b0, operation, 1'b0};
      FETCH_DATA:    scratch_address = {1'b0, operation, 1'b1};
      STORE_ADDRESS: begin
        scratch_write      = 1'b1;
        scratch_address    = {1'b1, operation, 1'b0};
        scratch_write_data = {6'd0, result_status, bus_address};
      end
      STORE_DATA: begin
        scratch_write      = 1'b1;
        scratch_address    = {1'b1, operation, 1'b1};
        scratch_write_data = result_data;
      end
      default: scratch_address = {1'b1, 6'(word_index - 7'd4)};
    endcase
  end

  always_ff @(posedge ctrl_clk) begin
    if (scratch_write) scratch[scratch_address] <= scratch_write_data;
    scratch_read_data <= scratch[scratch_address];
  end

  always_comb begin
    reply_write      = state == REPLY;
    reply_first      = word_index == 7'd0;
    case (word_index)
      7'd0:    reply_write_data = client_mac[31:0];
      7'd1:    reply_write_data = {client_port, client_mac[47:32]};
      7'd2:    reply_write_data = client_ip;
      7'd3:    reply_write_data = stored_sequence;
      7'd4:    reply_write_data = {26'd0, stored_count};
      default: reply_write_data = scratch_read_data;
    endcase
  end

  always_ff @(posedge ctrl_clk or posedge request_read_reset) begin
    if (request_read_reset) request_lost <= 1'b1;
    else                    request_lost <= 1'b0;
  end

  always_ff @(posedge ctrl_clk or posedge ctrl_reset) begin
    if (ctrl_reset) begin
      state            <= IDLE;
      word_index       <= '0;
      operation        <= '0;
      client_mac       <= '0;
      client_ip        <= '0;
      client_port      <= '0;
      request_sequence <= '0;
      request_count    <= '0;
      stored_valid     <= 1'b0;
      stored_sequence  <= '0;
      stored_count     <= '0;
      operation_word   <= '0;
      result_status    <= '0;
      result_data      <= '0;
      bus_request      <= 1'b0;
      bus_write        <= 1'b0;
      bus_address      <= '0;
      bus_write_data   <= '0;
      start_capture    <= 1'b0;
      drain_valid      <= 1'b0;
      drain_mac        <= '0;
      drain_ip         <= '0;
      drain_port       <= '0;
    end else begin
      start_capture <= 1'b0;

      case (state)
        IDLE: begin
          word_index <= '0;
          if (request_valid) state <= LOAD;
        end

        // A request is taken whole before anything is carried out, so a reset
        // of the receive side cannot cut it in half.
        LOAD: begin
          if (request_lost) begin
            state <= IDLE;
          end else if (request_valid) begin
            word_index <= word_index + 1'b1;
            case (word_index)
              7'd0: client_mac[31:0] <= request_data;
              7'd1: {client_port, client_mac[47:32]} <= request_data;
              7'd2: client_ip <= request_data;
              7'd3: request_sequence <= request_data;
              7'd4: request_count <= request_data[5:0];
              default: if (word_index == 7'd4 + {request_count, 1'b0}) state <= DECIDE;
            endcase
          end
        end

        // REPEAT CHECK
        DECIDE: begin
          word_index <= '0;
          operation  <= '0;
          if (stored_valid && request_sequence == stored_sequence) begin
            state <= REPLY_WAIT;
          end else begin
            stored_valid <= 1'b0;
            state        <= FETCH_ADDRESS;
          end
        end

        // OPERATIONS IN ORDER
        FETCH_ADDRESS: state <= FETCH_DATA;

        FETCH_DATA: begin
          operation_word <= scratch_read_data[24:0];
          state          <= SETUP;
        end

        SETUP: begin
          bus_request    <= 1'b1;
          bus_write      <= operation_word[24];
          bus_address    <= operation_word[23:0];
          bus_write_data <= scratch_read_data;
          state          <= WAIT;
        end

        WAIT: begin
          if (bus_done) begin
            bus_request   <= 1'b0;
            result_status <= bus_status;
            result_data   <= bus_write ? bus_write_data : bus_read_data;
            state         <= STORE_ADDRESS;
            if (bus_write && bus_address == CONTROL_ADDRESS && bus_write_data[0] && bus_status == STATUS_OK) begin
              start_capture <= 1'b1;
              drain_valid   <= 1'b1;
              drain_mac     <= client_mac;
              drain_ip      <= client_ip;
              drain_port    <= client_port;
            end
          end
        end

        STORE_ADDRESS: state <= STORE_DATA;

        STORE_DATA: begin
          operation <= operation + 1'b1;
          if ({1'b0, operation} == request_count - 6'd1) begin
            stored_valid    <= 1'b1;
            stored_sequence <= request_sequence;
            stored_count    <= request_count;
            state           <= REPLY_WAIT;
          end else begin
            state <= FETCH_ADDRESS;
          end
        end

        // REPLY
        REPLY_WAIT: begin
          word_index <= '0;
          if (reply_room >= {3'd0, reply_words}) state <= REPLY;
        end

        REPLY: begin
          word_index <= word_index + 1'b1;
          if (word_index == reply_words - 7'd1) state <= COMMIT;
        end

        COMMIT: state <= IDLE;

        default: state <= IDLE;
      endcase
    end
  end

  // The reply is published whole, because a frame on the wire cannot wait
  // for the rest of it.
  eth_frame_fifo #(.WIDTH(32), .ADDRESS_WIDTH(9)) reply_queue (
    .write_clk    (ctrl_clk),
    .write_reset  (reply_write_reset),
    .write_valid  (reply_write),
    .write_first  (reply_first),
    .write_data   (reply_write_data),
    .write_commit (state == COMMIT),
    .write_discard(1'b0),
    .write_room   (reply_room),
    .read_clk     (tx_clk),
    .read_reset   (reply_read_reset),
    .read_valid   (reply_valid),
    .read_ready   (reply_ready),
    .read_data    (reply_data)
  );

endmodule
