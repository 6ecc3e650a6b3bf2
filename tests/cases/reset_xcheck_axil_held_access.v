// Bad case of the reset X check: the front end before held accesses were dropped at a core reset,
// with request written as an expression, so that four-state RTL simulation carries its unknown.
// AW and W are held as they arrive, and a held write goes ahead of a read. An access raises request for
// one cfg cycle. The register file performs it at the first core edge unless it is in reset there, and
// answers with done, so an access without done at the end of the cfg cycle gets SLVERR. Since cfg_clk is
// core_clk divided by two with aligned rising edges, every path of this handshake is one core cycle
// long and no synchronizer is needed.
module rlu_axil (
  input  wire        clk,
  input  wire        reset,
  input  wire        core_reset_ahead,

  input  wire [11:2] axil_awaddr,
  input  wire        axil_awvalid,
  output reg         axil_awready,
  input  wire [31:0] axil_wdata,
  input  wire [3:0]  axil_wstrb,
  input  wire        axil_wvalid,
  output reg         axil_wready,
  output wire [1:0]  axil_bresp,
  output reg         axil_bvalid,
  input  wire        axil_bready,
  input  wire [11:2] axil_araddr,
  input  wire        axil_arvalid,
  output reg         axil_arready,
  output reg  [31:0] axil_rdata,
  output wire [1:0]  axil_rresp,
  output reg         axil_rvalid,
  input  wire        axil_rready,
  output reg         irq,

  output reg         request,
  output reg         request_write,
  output wire [11:2] request_addr,
  output reg  [31:0] request_wdata,
  output reg  [3:0]  request_wstrb,
  input  wire        done,
  input  wire        response_error,
  input  wire [31:0] read_data,
  input  wire        irq_level
);

  reg        write_addr_held;
  reg        write_data_held;
  reg        read_addr_held;
  reg [11:2] write_addr;
  reg [11:2] read_addr;
  reg        bresp_error;
  reg        rresp_error;

  assign axil_bresp = {bresp_error, 1'b0};
  assign axil_rresp = {rresp_error, 1'b0};
  assign request_addr = request_write ? write_addr : read_addr;

  // channel handshakes
  wire write_addr_taken = axil_awvalid & axil_awready;
  wire write_data_taken = axil_wvalid & axil_wready;
  wire read_addr_taken = axil_arvalid & axil_arready;

  always @(posedge clk) begin
    if (write_addr_taken)
      write_addr <= axil_awaddr;
    if (write_data_taken) begin
      request_wdata <= axil_wdata;
      request_wstrb <= axil_wstrb;
    end
    if (read_addr_taken)
      read_addr <= axil_araddr;
  end

  // issue and completion
  wire response_busy = axil_bvalid | axil_rvalid;
  wire start_write = ~request & ~response_busy & write_addr_held & write_data_held;
  wire start_read = ~request & ~response_busy & read_addr_held & ~write_addr_held & ~write_data_held;
  wire finish_write = request & request_write;
  wire finish_read = request & ~request_write;

  wire write_addr_held_next = (write_addr_held | write_addr_taken) & ~finish_write;
  wire write_data_held_next = (write_data_held | write_data_taken) & ~finish_write;
  wire read_addr_held_next = (read_addr_held | read_addr_taken) & ~finish_read;

  always @(posedge clk) begin
    if (reset) begin
      write_addr_held <= 1'b0;
      write_data_held <= 1'b0;
      read_addr_held <= 1'b0;
      axil_awready <= 1'b0;
      axil_wready <= 1'b0;
      axil_arready <= 1'b0;
      request <= 1'b0;
      request_write <= 1'b0;
      axil_bvalid <= 1'b0;
      bresp_error <= 1'b0;
      axil_rvalid <= 1'b0;
      rresp_error <= 1'b0;
      axil_rdata <= 32'd0;
      irq <= 1'b0;
    end else begin
      write_addr_held <= write_addr_held_next;
      write_data_held <= write_data_held_next;
      read_addr_held <= read_addr_held_next;
      axil_awready <= ~core_reset_ahead & ~write_addr_held_next;
      axil_wready <= ~core_reset_ahead & ~write_data_held_next;
      axil_arready <= ~core_reset_ahead & ~read_addr_held_next;

      request <= start_write | start_read;
      if (start_write | start_read)
        request_write <= start_write;

      if (finish_write) begin
        axil_bvalid <= 1'b1;
        bresp_error <= ~done | response_error;
      end else if (axil_bready) begin
        axil_bvalid <= 1'b0;
      end

      if (finish_read) begin
        axil_rvalid <= 1'b1;
        rresp_error <= ~done | response_error;
        axil_rdata <= done ? read_data : 32'd0;
      end else if (axil_rready) begin
        axil_rvalid <= 1'b0;
      end

      irq <= irq_level;
    end
  end

endmodule
