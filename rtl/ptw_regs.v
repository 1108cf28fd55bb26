module ptw_regs #(
  parameter WALKERS = 24
) (
  input pclk,
  input presetn,
  input apb_psel,
  input apb_penable,
  input apb_pwrite,
  input [11:0] apb_paddr,
  input [31:0] apb_pwdata,
  output reg [31:0] apb_prdata,
  output apb_pready,
  output reg apb_pslverr,
  input clk,
  input reset,
  output reg ctrl_enable,
  output reg [3:0] ctrl_arcache,
  output reg [2:0] ctrl_arprot,
  output reg [16*32-1:0] root_table,
  output reg root_write,
  output reg [3:0] root_write_context,
  output reg bist_start,
  input core_idle,
  input bist_busy,
  input bist_done,
  input [8:0] bist_fail,
  input core_in_reset
);

  localparam [11:0] CTRL = 12'h000;
  localparam [11:0] STATUS = 12'h004;
  localparam [11:0] BIST_CTRL = 12'h008;
  localparam [11:0] BIST_RESULT = 12'h00C;
  localparam [11:0] WALKER_COUNT = 12'h010;
  localparam [5:0] ROOT_BLOCK = 6'h04;

  // pclk side of the handshake
  reg request;
  reg ready;
  reg core_reset_last;
  reg [2:0] settle;
  reg [11:0] hold_addr;
  reg hold_write;
  reg [31:0] hold_wdata;
  wire acknowledge_seen;
  wire core_reset_seen;

  // clk side of the handshake
  reg acknowledge;
  reg core_error;
  reg [31:0] core_rdata;
  reg after_reset;
  reg reset_status;
  wire request_seen;
  wire core_reset_returned;

  // core registers
  reg [31:0] read_data;
  wire root_selected = hold_addr[11:6] == ROOT_BLOCK && hold_addr[1:0] == 2'd0;
  wire [3:0] root_context = hold_addr[5:2];
  wire perform = request_seen && !acknowledge && !after_reset;

  // crossings
  ptw_sync u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_seen)
  );

  ptw_sync u_acknowledge_sync (
    .clk(pclk),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  ptw_sync u_core_reset_sync (
    .clk(pclk),
    .d(reset_status),
    .q(core_reset_seen)
  );

  ptw_sync u_core_reset_return_sync (
    .clk(clk),
    .d(core_reset_seen),
    .q(core_reset_returned)
  );

  wire start = apb_psel && apb_penable && !ready;
  wire settled = &settle;

  // APB slave; pready comes straight from its flip-flop, which the APB reset clears at the next edge
  assign apb_pready = ready;

  always @(posedge pclk) begin
    ready <= 1'b0;
    core_reset_last <= core_reset_seen;
    if (!presetn) begin
      request <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
      settle <= 3'd0;
    end else if (request) begin
      // an answer that has left the core ends the access normally, even with the core-reset status seen
      if (acknowledge_seen) begin
        request <= 1'b0;
        ready <= 1'b1;
        apb_pslverr <= core_error;
        apb_prdata <= core_rdata;
      end else if (core_reset_seen) begin
        request <= 1'b0;
        ready <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= 32'd0;
      end
    end else if (start) begin
      // the core-reset status lags a released reset by up to six pclk cycles, so an access that finds it
      // set waits eight cycles for it to clear before ending with pslverr
      if (core_reset_seen && settled) begin
        ready <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= 32'd0;
      end else if (!core_reset_seen && !core_reset_last && !acknowledge_seen) begin
        request <= 1'b1;
      end
      if (!settled) begin
        settle <= settle + 3'd1;
      end
    end else begin
      settle <= 3'd0;
    end
  end

  // request data, held while the request is up
  always @(posedge pclk) begin
    if (!request && start) begin
      hold_addr <= apb_paddr;
      hold_write <= apb_pwrite;
      hold_wdata <= apb_pwdata;
    end
  end

  // read multiplexer
  integer index;
  always @* begin
    read_data = 32'd0;
    if (root_selected) begin
      for (index = 0; index < 16; index = index + 1) begin
        if (root_context == index[3:0])
          read_data = root_table[32*index +: 32];
      end
    end else begin
      case (hold_addr)
        CTRL: read_data = {21'd0, ctrl_arprot, ctrl_arcache, 3'd0, ctrl_enable};
        STATUS: read_data = {28'd0, |bist_fail, bist_done, bist_busy, core_idle};
        BIST_RESULT: read_data = {23'd0, bist_fail};
        WALKER_COUNT: read_data = {26'd0, WALKERS[5:0]};
        default: read_data = 32'd0;
      endcase
    end
  end

  // core side: one access per request
  always @(posedge clk) begin
    root_write <= 1'b0;
    bist_start <= 1'b0;
    if (reset) begin
      // an answer stays up with its data until the APB side drops the request, since the APB side may be
      // taking the data at any time before that
      if (!request_seen)
        acknowledge <= 1'b0;
      after_reset <= 1'b1;
      ctrl_enable <= 1'b1;
      ctrl_arcache <= 4'b0011;
      ctrl_arprot <= 3'b000;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
      if (!reset_status && !core_reset_returned)
        after_reset <= 1'b0;
    end else if (!acknowledge) begin
      // after a core reset, requests are refused until the APB side has seen the reset and its release,
      // so that no access that ends with pslverr is carried out
      acknowledge <= 1'b1;
      core_error <= after_reset;
      core_rdata <= after_reset ? 32'd0 : read_data;
      if (hold_write && !after_reset) begin
        if (hold_addr == CTRL) begin
          ctrl_enable <= hold_wdata[0];
          ctrl_arcache <= hold_wdata[7:4];
          ctrl_arprot <= hold_wdata[10:8];
        end
        if (hold_addr == BIST_CTRL)
          bist_start <= hold_wdata[0] && !ctrl_enable && core_idle;
        if (root_selected) begin
          root_write <= 1'b1;
          root_write_context <= root_context;
        end
      end
    end
  end

  // core reset status, held until the APB side has seen it
  always @(posedge clk) begin
    if (core_in_reset)
      reset_status <= 1'b1;
    else if (core_reset_returned)
      reset_status <= 1'b0;
  end

  // roots
  integer context_index;
  always @(posedge clk) begin
    for (context_index = 0; context_index < 16; context_index = context_index + 1) begin
      if (reset)
        root_table[32*context_index +: 32] <= 32'd0;
      else if (perform && hold_write && root_selected && root_context == context_index[3:0])
        root_table[32*context_index +: 32] <= hold_wdata;
    end
  end

endmodule
