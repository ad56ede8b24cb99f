// SPI master of the Hoylake-ARF testbench: mode 0, 10 MHz, MSB first
`timescale 1ns/1ps

module spi_master (
  input  logic rst_n,
  output logic sclk,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);

  import bench_pkg::*;

  localparam real HALF_NS = 50.0;
  localparam real GAP_NS  = 100.0;

  // rising edges of the transfer under way, and the time of the last one
  int      edge_count = 0;
  realtime edge_time = 0.0;

  realtime cs_fall_time = -1.0e6;
  realtime cs_rise_time = -1.0e6;
  realtime reset_rise_time = -1.0e6;
  bit      busy = 0;

  // spi_cs_n starts low and rises as the first reset begins, so that the
  // reset of the slave's shift logic falls once. A gate-level model whose
  // flops reset only on an edge would otherwise leave that logic in its
  // random start state when spi_cs_n is high from time zero.
  initial begin
    sclk = 1'b0;
    cs_n = 1'b0;
    mosi = 1'b0;
    @(negedge rst_n);
    cs_n = 1'b1;
  end

  always @(posedge rst_n)
    reset_rise_time = $realtime;

  // Wait for the least spacing that the interface allows: 100 ns of spi_cs_n
  // high, and 100 ns after rst_n rises.
  task automatic wait_allowed();
    realtime ready;
    // lets a release of rst_n in this very time step be recorded first
    #(0.001);
    ready = cs_rise_time + GAP_NS;
    if (reset_rise_time + GAP_NS > ready)
      ready = reset_rise_time + GAP_NS;
    while (!rst_n) begin
      @(posedge rst_n);
      ready = $realtime + GAP_NS;
    end
    if (ready > $realtime)
      #(ready - $realtime);
  endtask

  // One transfer of `edges` rising edges with bits[47] first. sampled[48-e]
  // holds spi_miso just before edge e. The first edge comes lead_ns after
  // spi_cs_n falls, and spi_cs_n rises tail_ns after the last edge, but not
  // before spi_sclk has fallen. With `anytime` set the spacing rules are not
  // waited for.
  //
  // The task only hands the request to the driver process below. Verilator
  // copies a task's body into every call, and with the whole transfer in
  // here the few hundred transfers of the runs took minutes to compile.
  logic [47:0] request_bits;
  int          request_edges;
  real         request_lead_ns;
  real         request_tail_ns;
  bit          request_anytime;
  logic [47:0] reply;
  int          requests = 0;
  int          finished = 0;

  task automatic transfer(input logic [47:0] bits, input int edges, input real lead_ns, input real tail_ns,
                          input bit anytime, output logic [47:0] sampled);
    while (busy)
      #(HALF_NS);
    edge_count = 0;
    busy = 1;
    request_bits = bits;
    request_edges = edges;
    request_lead_ns = lead_ns;
    request_tail_ns = tail_ns;
    request_anytime = anytime;
    requests++;
    @(finished);
    sampled = reply;
  endtask

  // Driver. spi_miso must be low outside read data: in a write, before edge
  // 17 of a read, and in every transfer that rst_n cuts, since the slave
  // ignores it. Only the first wrong edge of a transfer is reported.
  bit reset_inside = 0;
  bit miso_wrong = 0;

  always @(negedge rst_n)
    if (busy)
      reset_inside = 1;

  always begin
    @(requests);
    if (!request_anytime)
      wait_allowed();
    reset_inside = !rst_n;
    miso_wrong = 0;
    reply = '0;
    cs_n = 1'b0;
    cs_fall_time = $realtime;
    mosi = request_bits[47];
    #(request_lead_ns);
    for (int e = 1; e <= request_edges; e++) begin
      reply[48 - e] = miso;
      if (miso !== 1'b0 && (!request_bits[47] || e <= 16 || reset_inside) && !miso_wrong) begin
        miso_wrong = 1;
        fail($sformatf("spi_miso is %b before edge %0d of a transfer with header %02h", miso, e,
                       request_bits[47:40]));
      end
      sclk = 1'b1;
      edge_count = e;
      edge_time = $realtime;
      if (e == request_edges)
        break;
      #(HALF_NS);
      sclk = 1'b0;
      mosi = request_bits[47 - e];
      #(HALF_NS);
    end

    // spi_sclk is low whenever spi_cs_n changes, so the tail is at least
    // half a period
    #(HALF_NS);
    sclk = 1'b0;
    if (request_tail_ns > HALF_NS)
      #(request_tail_ns - HALF_NS);
    cs_n = 1'b1;
    mosi = 1'b0;
    cs_rise_time = $realtime;
    busy = 0;
    finished++;
  end

  function automatic logic [47:0] write_bits(logic [6:0] address, logic [31:0] data);
    return {1'b0, address, data, 8'h00};
  endfunction

  function automatic logic [47:0] read_bits(logic [6:0] address);
    return {1'b1, address, 40'h0};
  endfunction

  task automatic write(input logic [6:0] address, input logic [31:0] data);
    logic [47:0] sampled;
    transfer(write_bits(address, data), 40, HALF_NS, 2 * HALF_NS, 0, sampled);
  endtask

  task automatic read(input logic [6:0] address, output logic [31:0] data);
    logic [47:0] sampled;
    transfer(read_bits(address), 48, HALF_NS, 2 * HALF_NS, 0, sampled);
    data = sampled[31:0];
    if ($isunknown(data))
      fail($sformatf("read of register 0x%02h returned %h", address, data));
  endtask

  // read and compare
  task automatic expect_register(input logic [6:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  // spi_miso after the end of a transfer
  always @(posedge cs_n) begin
    #(HALF_NS);
    if (cs_n && reset_rise_time >= 0.0 && miso !== 1'b0)
      fail($sformatf("spi_miso is %b with spi_cs_n high", miso));
  end

endmodule
