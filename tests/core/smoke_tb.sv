// ---------------------------------------------------------------------------
// smoke_tb.sv   Core smoke test: one QP from doorbell to descriptors
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module smoke_tb;

  localparam int QP          = 5;
  localparam int RING_LOG    = 6;
  localparam int POSTED      = 20;
  localparam int LATENCY     = 40;
  localparam logic [63:0] RING_BASE  = 64'h0000_0001_0000_0000;
  localparam logic [63:0] TABLE_BASE = 64'h0000_0002_0000_0000;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         mac_clk = 1'b0;
  logic         mac_rst_n = 1'b0;
  logic         tck = 1'b0;
  logic         trst_n = 1'b0;

  logic         host_rx_valid = 1'b0;
  logic         host_rx_ready;
  logic [63:0]  host_rx_data = '0;
  logic         host_rx_last = 1'b0;
  logic         host_rd_valid;
  logic         host_rd_ready = 1'b1;
  logic [63:0]  host_rd_addr;
  logic [2:0]   host_rd_len;
  logic [7:0]   host_rd_tag;
  logic         host_cpl_valid = 1'b0;
  logic         host_cpl_ready;
  logic [511:0] host_cpl_data = '0;
  logic [7:0]   host_cpl_tag = '0;
  logic         host_cpl_last = 1'b0;
  logic         host_cpl_err = 1'b0;
  logic         desc_valid;
  logic         desc_ready = 1'b1;
  logic [575:0] desc_data;
  logic         pt_out_valid;
  logic [575:0] pt_out_data;
  logic [15:0]  scan_out;
  logic         tdo;

  always #0.5 core_clk = !core_clk;
  always #0.588 mac_clk = !mac_clk;
  always #10 tck = !tck;

  darter_wqf dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .host_rx_valid  (host_rx_valid),
    .host_rx_ready  (host_rx_ready),
    .host_rx_data   (host_rx_data),
    .host_rx_last   (host_rx_last),
    .host_rd_valid  (host_rd_valid),
    .host_rd_ready  (host_rd_ready),
    .host_rd_addr   (host_rd_addr),
    .host_rd_len    (host_rd_len),
    .host_rd_tag    (host_rd_tag),
    .host_cpl_valid (host_cpl_valid),
    .host_cpl_ready (host_cpl_ready),
    .host_cpl_data  (host_cpl_data),
    .host_cpl_tag   (host_cpl_tag),
    .host_cpl_last  (host_cpl_last),
    .host_cpl_err   (host_cpl_err),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .mac_clk        (mac_clk),
    .mac_rst_n      (mac_rst_n),
    .pt_in_valid    (1'b0),
    .pt_in_data     ('0),
    .pt_out_valid   (pt_out_valid),
    .pt_out_data    (pt_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (1'b1),
    .tdi            (1'b0),
    .tdo            (tdo)
  );

  // ---------------------------------------------------------------------------
  // Descriptor and table contents
  // ---------------------------------------------------------------------------

  // Four descriptors share each page, so some lookups hit
  function automatic logic [47:0] buffer_address(input int index);
    return 48'h0000_1234_0000 + 48'(index / 4) * 48'h1000 + 48'(index) * 48'h18;
  endfunction

  function automatic logic [34:0] frame_of(input logic [35:0] page);
    return 35'(page) ^ 35'h5_a5a5;
  endfunction

  function automatic logic [511:0] descriptor(input int index);
    logic [511:0] line;
    for (int word = 0; word < 8; word++) begin
      line[word * 64 +: 64] = {32'hd000_0000 | 32'(word), 16'(QP), 16'(index)};
    end
    line[127:64] = {16'd0, buffer_address(index)};
    return line;
  endfunction

  function automatic logic [511:0] table_line(input logic [63:0] address);
    logic [511:0] line;
    logic [35:0]  page;
    for (int entry = 0; entry < 8; entry++) begin
      page = 36'((address - TABLE_BASE) / 8) + 36'(entry);
      line[entry * 64 +: 64] = {17'd0, frame_of(page), 11'd0, 1'b1};
    end
    return line;
  endfunction

  // ---------------------------------------------------------------------------
  // Host model
  // ---------------------------------------------------------------------------

  logic [63:0] pending_addr [$];
  logic [2:0]  pending_len  [$];
  logic [7:0]  pending_tag  [$];
  longint      pending_due  [$];
  longint      cycle = 0;
  int          beat_index = 0;
  int          reads = 0;
  int          table_reads = 0;
  longint      first_read_cycle = -1;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;

    if (host_rd_valid && host_rd_ready) begin
      pending_addr.push_back(host_rd_addr);
      pending_len.push_back(host_rd_len);
      pending_tag.push_back(host_rd_tag);
      pending_due.push_back(cycle + LATENCY);
      reads <= reads + 1;
      if (host_rd_addr >= TABLE_BASE) begin
        table_reads <= table_reads + 1;
      end
      if (first_read_cycle < 0) begin
        first_read_cycle <= cycle;
      end
    end

    // Beats of one read in order, one a cycle while ready
    if (!host_cpl_valid || host_cpl_ready) begin
      host_cpl_valid <= 1'b0;
      if ((pending_addr.size() != 0) && (pending_due[0] <= cycle)) begin
        logic [63:0] line_address;
        line_address = pending_addr[0] + 64'(beat_index) * 64;
        host_cpl_valid <= 1'b1;
        host_cpl_tag   <= pending_tag[0];
        host_cpl_last  <= beat_index == int'(pending_len[0]);
        host_cpl_err   <= 1'b0;
        if (line_address >= TABLE_BASE) begin
          host_cpl_data <= table_line(line_address);
        end else begin
          host_cpl_data <= descriptor(int'((line_address - RING_BASE) / 64));
        end
        if (beat_index == int'(pending_len[0])) begin
          beat_index = 0;
          void'(pending_addr.pop_front());
          void'(pending_len.pop_front());
          void'(pending_tag.pop_front());
          void'(pending_due.pop_front());
        end else begin
          beat_index = beat_index + 1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output check
  // ---------------------------------------------------------------------------

  int delivered = 0;
  int errors = 0;

  always @(posedge core_clk) begin
    if (desc_valid && desc_ready) begin
      logic [511:0] expected;
      logic [47:0]  address;
      expected = descriptor(delivered);
      address  = buffer_address(delivered);
      expected[127:64] = {17'd0, frame_of(address[47:12]), address[11:0]};
      if ((desc_data[511:0] != expected) || (desc_data[520:512] != 9'(QP))
          || (desc_data[543:528] != 16'(delivered)) || (desc_data[547:544] != 4'd0)) begin
        $display("ERROR descriptor %0d: qp %0d index %0d status %0d address %h expected %h",
                 delivered, desc_data[520:512], desc_data[543:528], desc_data[547:544],
                 desc_data[127:64], expected[127:64]);
        errors <= errors + 1;
      end
      delivered <= delivered + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  task automatic send(input logic [63:0] data, input logic last);
    host_rx_valid <= 1'b1;
    host_rx_data  <= data;
    host_rx_last  <= last;
    do begin
      @(posedge core_clk);
    end while (!host_rx_ready);
    host_rx_valid <= 1'b0;
  endtask

  longint doorbell_cycle;

  initial begin
    repeat (4) @(posedge core_clk);
    core_rst_n <= 1'b1;
    mac_rst_n  <= 1'b1;
    trst_n     <= 1'b1;

    wait (host_rx_ready);
    @(posedge core_clk);
    send({8'h03, 56'd0}, 1'b0);
    send(TABLE_BASE, 1'b1);
    send({8'h02, 15'd0, 9'(QP), 20'd0, 4'(RING_LOG), 7'd0, 1'b1}, 1'b0);
    send(RING_BASE, 1'b1);

    // Doorbell after the drain time
    repeat (4200) @(posedge core_clk);
    host_rx_valid <= 1'b1;
    host_rx_data  <= {8'h01, 15'd0, 9'(QP), 16'd0, 16'(POSTED)};
    host_rx_last  <= 1'b1;
    do begin
      @(posedge core_clk);
    end while (!host_rx_ready);
    doorbell_cycle = cycle;
    host_rx_valid <= 1'b0;

    fork
      begin
        wait (delivered == POSTED);
      end
      begin
        repeat (3000) @(posedge core_clk);
        $display("ERROR timeout with %0d descriptors delivered", delivered);
        errors = errors + 1;
      end
    join_any
    repeat (20) @(posedge core_clk);

    $display("doorbell to first read: %0d cycles", first_read_cycle - doorbell_cycle);
    $display("host reads %0d, of them table reads %0d, descriptors %0d", reads, table_reads, delivered);
    if ((errors == 0) && (delivered == POSTED) && (first_read_cycle - doorbell_cycle <= 8)) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL");
    end
    $finish;
  end

endmodule
