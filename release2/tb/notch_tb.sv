// Notch alone, with a request forced into a running sequence after reset
`timescale 1ns/1ps

module notch_tb;

  localparam int REQUESTS = 40;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        notch_req;
  logic [4:0]  notch_ch;
  logic [23:0] notch_e;
  logic        notch_frozen;
  logic        notch_active;
  logic [3:0]  cfg_notch_mu = 4'd4;
  logic [17:0] x0;
  logic [17:0] x1;
  logic        ram_free;
  logic [31:0] ram_rdata;
  logic signed [49:0] product;
  wire         engaged, ram_en, ram_we, tx_write;
  wire  [7:0]  ram_addr;
  wire  [31:0] ram_wdata, mul_a;
  wire  [17:0] mul_b;
  wire  [4:0]  tx_ch;
  wire  [23:0] tx_data;
  string       fault;
  int          cycle = 0;
  int          writes = 0;

  notch dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .notch_req    (notch_req),
    .notch_ch     (notch_ch),
    .notch_e      (notch_e),
    .notch_frozen (notch_frozen),
    .notch_active (notch_active),
    .cfg_notch_mu (cfg_notch_mu),
    .x0           (x0),
    .x1           (x1),
    .ram_free     (ram_free),
    .ram_rdata    (ram_rdata),
    .product      (product),
    .engaged      (engaged),
    .ram_en       (ram_en),
    .ram_we       (ram_we),
    .ram_addr     (ram_addr),
    .ram_wdata    (ram_wdata),
    .mul_a        (mul_a),
    .mul_b        (mul_b),
    .tx_write     (tx_write),
    .tx_ch        (tx_ch),
    .tx_data      (tx_data)
  );

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (tx_write === 1'b1)
      writes <= writes + 1;
  end

  // Memory, multiplier and the reference generator's share of the SRAM
  always @(negedge clk)
    if (rst_n === 1'b1) begin
      ram_free  = $urandom_range(3) != 0;
      ram_rdata = $urandom;
      product   = 50'({$urandom, $urandom});
    end

  task automatic request(input logic [4:0] channel);
    notch_ch     = channel;
    notch_e      = $urandom;
    notch_active = $urandom_range(7) != 0;
    notch_frozen = $urandom_range(3) == 0;
    x0           = $urandom;
    x1           = $urandom;
    notch_req    = 1'b1;
    @(negedge clk);
    notch_req    = 1'b0;
  endtask

  task automatic wait_step(input logic [3:0] step);
    do @(negedge clk); while (dut.step !== step);
  endtask

  initial begin
    if (!$value$plusargs("fault=%s", fault))
      fault = "none";

    // Inputs stay unknown until reset, as the chip's are
    repeat (3) @(negedge clk);
    rst_n = 1'b0;
    notch_req = 1'b0;
    #100;
    rst_n = 1'b1;

    // Requests one at a time, each after the last sequence has ended
    repeat (5) @(negedge clk);
    for (int n = 0; n < REQUESTS; n++) begin
      request(5'(n));
      wait_step(4'd0);
      repeat ($urandom_range(4)) @(negedge clk);
    end

    case (fault)
      "none": ;
      "request": begin
        request(5'd7);
        wait_step(4'd5);
        force dut.notch_req = 1'b1;
        $display("fault %s at cycle %0d", fault, cycle);
        @(negedge clk);
        release dut.notch_req;
        wait_step(4'd0);
      end
      default:
        $fatal(1, "unknown fault %s", fault);
    endcase

    repeat (20) @(negedge clk);
    if (fault == "none" && writes != REQUESTS)
      $error("%0d requests gave %0d transmit writes", REQUESTS, writes);
    else if (fault == "none")
      $display("NOTCH PASS");
    $display("notch run %s ends at cycle %0d", fault, cycle);
    $finish;
  end

endmodule
