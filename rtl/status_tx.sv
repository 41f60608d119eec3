// Status link transmitter

module status_tx (
  input  logic        clk,
  input  logic        rst,

  // status link
  output logic        sts_valid,
  input  logic        sts_ready,
  output logic [31:0] sts_data,

  // response values
  input  logic        value_push,
  input  logic [31:0] value_data,
  output logic [2:0]  value_space,
  input  logic        end_push,
  input  logic [7:0]  end_address,

  // parser errors
  input  logic        error_push,
  input  logic        error_closing,
  input  logic [15:0] error_discards
);

  localparam logic [31:0] RESET_NOTICE = 32'h15EE_D0D0;
  localparam logic [3:0] TYPE_LOW = 4'd2;
  localparam logic [3:0] TYPE_HIGH = 4'd3;
  localparam logic [3:0] TYPE_END = 4'd4;
  localparam logic [3:0] TYPE_ERROR = 4'd5;
  localparam int VALUE_DEPTH = 4;
  localparam int ERROR_DEPTH = 2;

  // value buffer
  logic [VALUE_DEPTH-1:0][31:0] values;
  logic [1:0]                   value_head;
  logic [1:0]                   value_tail;
  logic [2:0]                   value_count;
  logic                         value_pop;

  // error words, each {closing check failed, DISCARDS bits 15:0}
  logic [ERROR_DEPTH-1:0][16:0] errors;
  logic                         error_head;
  logic                         error_tail;
  logic [1:0]                   error_count;
  logic                         error_pop;
  logic                         error_accept;

  // word selection
  logic                         load;
  logic                         high_pending;
  logic                         end_pending;
  logic [7:0]                   response_address;
  logic [11:0]                  value_index;
  logic [30:0]                  sts_word;
  logic [1:0]                   error_code;
  logic                         send_high;
  logic                         send_error;
  logic                         send_low;
  logic                         send_end;

  // choose the next word, keeping both halves of a value together
  assign load = ~sts_valid | sts_ready;
  assign send_high = high_pending;
  assign send_error = ~high_pending & (error_count != 2'd0);
  assign send_low = ~high_pending & (error_count == 2'd0) & (value_count != 3'd0);
  assign send_end = ~high_pending & (error_count == 2'd0) & (value_count == 3'd0) & end_pending;

  assign value_pop = load & send_high;
  assign error_pop = load & send_error;

  // Error words beyond the two held are dropped; DISCARDS and EVENTS still count them.
  assign error_accept = error_push & ((error_count != 2'(ERROR_DEPTH)) | error_pop);

  assign error_code = errors[error_head][16] ? 2'd2 : 2'd1;

  assign value_space = 3'(VALUE_DEPTH) - value_count;

  // buffer storage
  always_ff @(posedge clk) begin
    if (value_push)
      values[value_tail] <= value_data;
    if (error_accept)
      errors[error_tail] <= {error_closing, error_discards};
    if (end_push)
      response_address <= end_address;
  end

  // buffer pointers and response state
  always_ff @(posedge clk) begin
    if (rst) begin
      value_head <= 2'd0;
      value_tail <= 2'd0;
      value_count <= 3'd0;
      error_head <= 1'b0;
      error_tail <= 1'b0;
      error_count <= 2'd0;
      high_pending <= 1'b0;
      end_pending <= 1'b0;
      value_index <= 12'd0;
    end else begin
      if (value_push)
        value_tail <= value_tail + 2'd1;
      if (value_pop)
        value_head <= value_head + 2'd1;
      value_count <= value_count + {2'd0, value_push} - {2'd0, value_pop};

      if (error_accept)
        error_tail <= ~error_tail;
      if (error_pop)
        error_head <= ~error_head;
      error_count <= error_count + {1'b0, error_accept} - {1'b0, error_pop};

      if (end_push)
        end_pending <= 1'b1;
      else if (load & send_end)
        end_pending <= 1'b0;

      if (load)
        high_pending <= send_low;

      if (load & send_high)
        value_index <= value_index + 12'd1;
      else if (load & send_end)
        value_index <= 12'd0;
    end
  end

  // The output register comes out of reset holding the reset notice.
  always_ff @(posedge clk) begin
    if (rst) begin
      sts_valid <= 1'b1;
    end else if (load) begin
      sts_valid <= send_high | send_error | send_low | send_end;
    end
  end

  // Bit 31 is zero in every word type, so it is not registered.
  always_ff @(posedge clk) begin
    if (rst)
      sts_word <= RESET_NOTICE[30:0];
    else if (load & send_high)
      sts_word <= {TYPE_HIGH[2:0], value_index, values[value_head][31:16]};
    else if (load & send_error)
      sts_word <= {TYPE_ERROR[2:0], 10'd0, error_code, errors[error_head][15:0]};
    else if (load & send_low)
      sts_word <= {TYPE_LOW[2:0], value_index, values[value_head][15:0]};
    else if (load & send_end)
      sts_word <= {TYPE_END[2:0], value_index, 8'd0, response_address};
  end

  assign sts_data = {1'b0, sts_word};

endmodule
