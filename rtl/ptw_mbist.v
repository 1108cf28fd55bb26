module ptw_mbist (
  input clk,
  input reset,
  input start,
  output reg busy,
  output reg done,
  output reg [8:0] fail,
  output reg end_pulse,
  output bist_active,
  output reg bist_ce,
  output reg bist_we,
  output reg [7:0] bist_addr,
  output reg bist_data,
  input [8:0] bist_fail
);

  // march elements
  localparam [2:0] WRITE_ZERO = 3'd0;
  localparam [2:0] UP_ZERO_ONE = 3'd1;
  localparam [2:0] UP_ONE_ZERO = 3'd2;
  localparam [2:0] DOWN_ZERO_ONE = 3'd3;
  localparam [2:0] DOWN_ONE_ZERO = 3'd4;
  localparam [2:0] READ_ZERO = 3'd5;
  localparam [2:0] DRAIN = 3'd6;

  reg [2:0] element;
  reg write_step;
  reg drain_last;
  reg [2:0] bus_element;
  reg bus_write_step;
  reg [7:0] bus_addr;

  wire descending = element == DOWN_ZERO_ONE || element == DOWN_ONE_ZERO;
  wire single_step = element == WRITE_ZERO || element == READ_ZERO;
  wire address_done = single_step || write_step;
  wire last_address = descending ? bist_addr == 8'd0 : bist_addr == 8'd255;
  wire [2:0] next_element = element + 3'd1;
  wire next_descending = next_element == DOWN_ZERO_ONE || next_element == DOWN_ONE_ZERO;

  assign bist_active = busy;

  // next access on the test bus
  always @* begin
    bus_element = element;
    bus_write_step = 1'b0;
    bus_addr = bist_addr;
    if (!address_done) begin
      bus_write_step = 1'b1;
    end else if (last_address) begin
      bus_element = next_element;
      bus_addr = next_descending ? 8'd255 : 8'd0;
    end else if (descending) begin
      bus_addr = bist_addr - 8'd1;
    end else begin
      bus_addr = bist_addr + 8'd1;
    end
  end

  // sequencer
  always @(posedge clk) begin
    end_pulse <= 1'b0;
    if (reset) begin
      busy <= 1'b0;
      done <= 1'b0;
      fail <= 9'd0;
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      drain_last <= 1'b0;
    end else if (!busy) begin
      if (start) begin
        busy <= 1'b1;
        done <= 1'b0;
        fail <= 9'd0;
        bist_ce <= 1'b1;
        bist_we <= 1'b1;
        bist_data <= 1'b0;
        bist_addr <= 8'd0;
        element <= WRITE_ZERO;
        write_step <= 1'b0;
      end
    end else begin
      fail <= fail | bist_fail;
      if (element == DRAIN) begin
        // the last read's result arrives two cycles after it
        drain_last <= 1'b1;
        if (drain_last) begin
          busy <= 1'b0;
          done <= 1'b1;
          end_pulse <= 1'b1;
          drain_last <= 1'b0;
        end
      end else begin
        element <= bus_element;
        write_step <= bus_write_step;
        bist_addr <= bus_addr;
        bist_ce <= bus_element != DRAIN;
        bist_we <= bus_element == WRITE_ZERO || bus_write_step;
        if (bus_write_step)
          bist_data <= bus_element == UP_ZERO_ONE || bus_element == DOWN_ZERO_ONE;
        else
          bist_data <= bus_element == UP_ONE_ZERO || bus_element == DOWN_ONE_ZERO;
      end
    end
  end

endmodule
