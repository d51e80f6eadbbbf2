// Slice configuration registers and release counters.
module tre_slice_config (
  input  logic        clk,
  input  logic        rst_n,
  // write from the check stage
  input  logic        write_enable,
  input  logic [13:0] write_address,
  input  logic [20:0] write_data,
  // counts from the write stage
  input  logic        count_old,
  input  logic        count_full,
  input  logic        count_window,
  input  logic        count_closed,
  // read from the write stage
  input  logic [13:0] read_address,
  output logic [31:0] read_data,
  // settings
  output logic [15:0] timeout,
  output logic [20:0] window
);

  import tre_pkg::*;

  logic [20:0] window_written;
  logic [31:0] old_count;
  logic [31:0] full_count;
  logic [31:0] window_count;
  logic [31:0] closed_count;

  logic clear_old;
  logic clear_full;
  logic clear_window;
  logic clear_closed;

  // Values above the limit read back as written and act as the limit.
  assign window = (window_written > 21'(WINDOW_LIMIT)) ? 21'(WINDOW_LIMIT) : window_written;

  // SETTINGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout <= '0;
      window_written <= 21'(WINDOW_LIMIT);
    end else if (write_enable) begin
      if (write_address == ADDR_TIMEOUT) begin
        timeout <= write_data[15:0];
      end
      if (write_address == ADDR_WINDOW) begin
        window_written <= write_data;
      end
    end
  end

  // COUNTERS
  assign clear_old = write_enable && (write_address == ADDR_CNT_OLD);
  assign clear_full = write_enable && (write_address == ADDR_CNT_FULL);
  assign clear_window = write_enable && (write_address == ADDR_CNT_WINDOW);
  assign clear_closed = write_enable && (write_address == ADDR_CNT_CLOSED);

  always_ff @(posedge clk) begin
    if (!rst_n || clear_old) begin
      old_count <= '0;
    end else if (count_old) begin
      old_count <= old_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_full) begin
      full_count <= '0;
    end else if (count_full) begin
      full_count <= full_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_window) begin
      window_count <= '0;
    end else if (count_window) begin
      window_count <= window_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_closed) begin
      closed_count <= '0;
    end else if (count_closed) begin
      closed_count <= closed_count + 1'b1;
    end
  end

  // READ
  always_comb begin
    case (read_address)
      ADDR_TIMEOUT:    read_data = {16'd0, timeout};
      ADDR_WINDOW:     read_data = {11'd0, window_written};
      ADDR_CNT_OLD:    read_data = old_count;
      ADDR_CNT_FULL:   read_data = full_count;
      ADDR_CNT_WINDOW: read_data = window_count;
      ADDR_CNT_CLOSED: read_data = closed_count;
      default:         read_data = '0;
    endcase
  end

endmodule
