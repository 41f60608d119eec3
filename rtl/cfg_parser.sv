// Configuration packet parser

module cfg_parser (
  input  logic              clk,
  input  logic              rst,

  // configuration link
  input  logic              cfg_valid,
  output logic              cfg_ready,
  input  logic [31:0]       cfg_data,

  // register writes, one data lane for each value of address bits 1:0
  output logic              commit,
  output logic [5:0]        commit_block,
  output logic [1:0]        commit_start,
  output logic [1:0]        commit_last,
  output logic [3:0][31:0]  commit_data,
  input  logic              clear_counters,

  // reads
  output logic              read_start,
  output logic              read_memory,
  output logic [7:0]        read_address,
  output logic [1:0]        read_last,
  output logic [3:0]        memory_select,
  output logic [7:0]        memory_address,
  output logic [7:0]        memory_last,
  input  logic              response_done,

  // errors and counts
  output logic              error_push,
  output logic              error_closing,
  output logic [15:0]       error_discards,
  output logic              check_failed,
  output logic [31:0]       discards
);

  localparam logic [7:0] SYNC = 8'hA5;
  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ_MEMORY = 2'd2;
  localparam logic [1:0] OP_UNUSED = 2'd3;

  typedef enum logic [1:0] {
    KIND_HEADER,
    KIND_DATA,
    KIND_PARAMETER,
    KIND_CHECK
  } kind_t;

  // link side
  logic        take;
  logic [7:0]  header_check;
  logic        header_ok;
  kind_t       expected;
  kind_t       expected_next;
  logic        check_of_read;
  logic        check_of_read_next;
  logic [1:0]  data_left;
  logic [1:0]  data_left_next;
  logic        busy;
  logic        busy_next;

  // packet side
  logic        word_valid;
  kind_t       word_kind;
  logic        word_header_ok;
  logic [31:0] word;
  logic        header_good;
  logic        discard;
  logic        closing;
  logic        check_match;
  logic        write_ok;
  logic        check_bad;
  logic        discarded;
  logic [1:0]  packet_op;
  logic [1:0]  packet_last;
  logic [7:0]  packet_address;
  logic [1:0]  data_index;
  logic [1:0]  data_lane;
  logic [31:0] running_check;
  logic [3:0][31:0] buffer;

  assign take = cfg_valid & cfg_ready;

  // check a header as it arrives
  assign header_check = ~(cfg_data[31:24] ^ cfg_data[23:16] ^ cfg_data[15:8]);
  assign header_ok = (cfg_data[31:24] == SYNC) & (cfg_data[11:8] == 4'd0) & (cfg_data[23:22] != OP_UNUSED) & (cfg_data[7:0] == header_check);

  // follow the kind of the next word on the link
  always_comb begin
    expected_next = expected;
    check_of_read_next = check_of_read;
    data_left_next = data_left;
    if (take) begin
      case (expected)
        KIND_HEADER: begin
          if (header_ok) begin
            data_left_next = cfg_data[21:20];
            check_of_read_next = (cfg_data[23:22] != OP_WRITE);
            if (cfg_data[23:22] == OP_WRITE)
              expected_next = KIND_DATA;
            else if (cfg_data[23:22] == OP_READ_MEMORY)
              expected_next = KIND_PARAMETER;
            else
              expected_next = KIND_CHECK;
          end
        end
        KIND_DATA: begin
          data_left_next = data_left - 2'd1;
          if (data_left == 2'd0)
            expected_next = KIND_CHECK;
        end
        KIND_PARAMETER: begin
          expected_next = KIND_CHECK;
        end
        default: begin
          expected_next = KIND_HEADER;
        end
      endcase
    end
  end

  // A read's check word is refused until the previous response has left.
  // The decision looks at the word taken in this cycle, so that cfg_ready
  // is already low when that check word is offered.
  assign busy_next = read_start | (busy & ~response_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      expected <= KIND_HEADER;
      check_of_read <= 1'b0;
      data_left <= 2'd0;
      busy <= 1'b0;
      cfg_ready <= 1'b1;
    end else begin
      expected <= expected_next;
      check_of_read <= check_of_read_next;
      data_left <= data_left_next;
      busy <= busy_next;
      cfg_ready <= ~((expected_next == KIND_CHECK) & check_of_read_next & busy_next);
    end
  end

  // register each word taken
  always_ff @(posedge clk) begin
    if (rst)
      word_valid <= 1'b0;
    else
      word_valid <= take;
  end

  // Load the word every cycle, since it is read only while word_valid is 1.
  // Without the enable, cfg_valid drives only word_valid, which keeps the
  // input port path off the 34 word loads (run FS4).
  always_ff @(posedge clk) begin
    word <= cfg_data;
    word_kind <= expected;
    word_header_ok <= header_ok;
  end

  // classify the registered word
  assign header_good = word_valid & (word_kind == KIND_HEADER) & word_header_ok;
  assign discard = word_valid & (word_kind == KIND_HEADER) & ~word_header_ok;
  assign closing = word_valid & (word_kind == KIND_CHECK);
  assign check_match = (word == running_check);
  assign write_ok = closing & check_match & (packet_op == OP_WRITE);
  assign read_start = closing & check_match & (packet_op != OP_WRITE);
  assign check_bad = closing & ~check_match;

  // packet state
  always_ff @(posedge clk) begin
    if (rst) begin
      packet_op <= OP_WRITE;
      data_index <= 2'd0;
    end else if (header_good) begin
      packet_op <= word[23:22];
      data_index <= 2'd0;
    end else if (word_valid & (word_kind == KIND_DATA)) begin
      data_index <= data_index + 2'd1;
    end
  end

  // Each data word goes to the lane of its address bits 1:0, so the
  // registers pick their word without a multiplexer.
  assign data_lane = packet_address[1:0] + data_index;

  // collect the packet words
  always_ff @(posedge clk) begin
    if (header_good) begin
      packet_last <= word[21:20];
      packet_address <= word[19:12];
    end

    if (word_valid & (word_kind == KIND_HEADER))
      running_check <= word;
    else if (word_valid)
      running_check <= running_check ^ word;

    if (word_valid & (word_kind == KIND_DATA))
      buffer[data_lane] <= word;

    if (word_valid & (word_kind == KIND_PARAMETER)) begin
      memory_select <= word[31:28];
      memory_address <= word[23:16];
      memory_last <= word[7:0];
    end
  end

  // hand a checked write to the registers
  always_ff @(posedge clk) begin
    if (rst)
      commit <= 1'b0;
    else
      commit <= write_ok;
  end

  always_ff @(posedge clk) begin
    if (write_ok) begin
      commit_block <= packet_address[7:2];
      commit_start <= packet_address[1:0];
      commit_last <= packet_last;
    end
  end

  // The next packet's first data word reaches the buffer one cycle after the
  // registers have taken this one, so the buffer needs no copy.
  assign commit_data = buffer;

  // read parameters
  assign read_memory = (packet_op == OP_READ_MEMORY);
  assign read_address = packet_address;
  assign read_last = packet_last;

  // discards and errors
  always_ff @(posedge clk) begin
    if (rst) begin
      discarded <= 1'b0;
      discards <= 32'd0;
      error_push <= 1'b0;
      check_failed <= 1'b0;
    end else begin
      error_push <= (header_good & discarded) | check_bad;
      check_failed <= check_bad;

      if (discard)
        discarded <= 1'b1;
      else if (header_good)
        discarded <= 1'b0;

      if (clear_counters)
        discards <= 32'd0;
      else if (discard & (discards != 32'hFFFF_FFFF))
        discards <= discards + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    error_closing <= check_bad;
    error_discards <= discards[15:0];
  end

endmodule
