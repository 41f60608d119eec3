// Register and memory read-back

module readback
  import demod_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // checked read packets
  input  logic        read_start,
  input  logic        read_memory,
  input  logic [7:0]  read_address,
  input  logic [1:0]  read_last,
  input  logic [3:0]  memory_select,
  input  logic [7:0]  memory_address,
  input  logic [7:0]  memory_last,

  // registers and taps
  output logic [8:0]  register_address,
  input  logic [31:0] register_value,
  output logic [4:0]  tap_index,
  input  logic [31:0] tap_value,

  // capture memories
  output logic        rb_request,
  output logic [3:0]  rb_memory,
  output logic [7:0]  rb_address,
  input  logic        rb_grant,
  input  logic        rb_data_valid,
  input  logic [63:0] rb_data,

  // values towards the status link
  output logic        value_push,
  output logic [31:0] value_data,
  input  logic [2:0]  value_space,
  output logic        end_push,
  output logic [7:0]  end_address
);

  localparam logic [8:0] TAP_BASE = 9'h040;
  localparam logic [3:0] LAST_MEMORY = 4'd9;

  typedef enum logic [2:0] {
    IDLE,
    REGISTERS,
    MEMORY_ROOM,
    MEMORY_REQUEST,
    MEMORY_DATA,
    MEMORY_UPPER
  } state_t;

  state_t      state;
  logic        begin_read;
  logic [1:0]  tap_wait;
  logic        address_is_tap;
  logic        register_step;
  logic        symbol_memory;
  logic        memory_exists;
  logic [2:0]  space_left;
  logic        room;
  logic        word_finished;
  logic        last_value;
  logic [7:0]  remaining;
  logic [31:0] upper;

  // read_start comes straight from the check compare, so that the four
  // register samples are taken before the shortest write that can follow
  // lands. The last sample shares its edge with that write.
  assign begin_read = read_start & (state == IDLE);

  // A tap value is sampled three edges after tap_index changes, so that it
  // is right whether the symbol path registers it once or twice.
  assign address_is_tap = (register_address >= TAP_BASE) & (register_address < TAP_BASE + 9'(EQ_TAPS));
  assign register_step = (state == REGISTERS) & (~address_is_tap | (tap_wait == 2'd3));

  // Request a memory word only when the buffer can take all its values.
  assign symbol_memory = (rb_memory == 4'd8) | (rb_memory == 4'd9);
  assign memory_exists = (rb_memory <= LAST_MEMORY);
  assign space_left = value_space - {2'd0, value_push};
  assign room = symbol_memory ? (space_left >= 3'd2) : (space_left >= 3'd1);

  assign word_finished = ((state == MEMORY_ROOM) & room & ~memory_exists) | ((state == MEMORY_DATA) & rb_data_valid & ~symbol_memory) | (state == MEMORY_UPPER);
  assign last_value = (register_step | word_finished) & (remaining == 8'd0);

  // sequence the read
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      tap_wait <= 2'd0;
      tap_index <= 5'd0;
      rb_request <= 1'b0;
      rb_memory <= 4'd0;
      rb_address <= 8'd0;
      value_push <= 1'b0;
      end_push <= 1'b0;
    end else begin
      value_push <= register_step | word_finished | ((state == MEMORY_DATA) & rb_data_valid);
      end_push <= last_value;

      case (state)
        IDLE: begin
          tap_wait <= 2'd0;
          if (begin_read & read_memory) begin
            state <= MEMORY_ROOM;
            rb_memory <= memory_select;
            rb_address <= memory_address;
          end else if (begin_read) begin
            state <= REGISTERS;
          end
        end

        REGISTERS: begin
          if (register_step)
            tap_wait <= 2'd0;
          else
            tap_wait <= tap_wait + 2'd1;
          if (address_is_tap & (tap_wait == 2'd0))
            tap_index <= register_address[4:0];
          if (last_value)
            state <= IDLE;
        end

        MEMORY_ROOM: begin
          if (room & memory_exists) begin
            rb_request <= 1'b1;
            state <= MEMORY_REQUEST;
          end
        end

        MEMORY_REQUEST: begin
          if (rb_grant) begin
            rb_request <= 1'b0;
            state <= MEMORY_DATA;
          end
        end

        MEMORY_DATA: begin
          if (rb_data_valid & symbol_memory)
            state <= MEMORY_UPPER;
        end

        default: begin
        end
      endcase

      // step to the next memory word
      if (word_finished & last_value) begin
        state <= IDLE;
      end else if (word_finished) begin
        rb_address <= rb_address + 8'd1;
        state <= MEMORY_ROOM;
      end
    end
  end

  // addresses, counts and values
  always_ff @(posedge clk) begin
    if (begin_read) begin
      register_address <= {1'b0, read_address};
      remaining <= read_memory ? memory_last : {6'd0, read_last};
      end_address <= read_memory ? memory_address : read_address;
    end else if (register_step | word_finished) begin
      register_address <= register_address + 9'd1;
      remaining <= remaining - 8'd1;
    end

    if (register_step)
      value_data <= address_is_tap ? tap_value : register_value;
    else if ((state == MEMORY_DATA) & rb_data_valid)
      value_data <= rb_data[31:0];
    else if (state == MEMORY_UPPER)
      value_data <= upper;
    else if (state == MEMORY_ROOM)
      value_data <= 32'd0;

    if ((state == MEMORY_DATA) & rb_data_valid)
      upper <= rb_data[63:32];
  end

endmodule
