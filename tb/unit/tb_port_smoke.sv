// ============================================================================
// tb_port_smoke.sv : port unit smoke bench for planted-fault checks
// ============================================================================

`timescale 1ns/1ps
module tb_port;
  import bng_pkg::*;

  // clocks
  logic rxc = 0, tx_clk = 0, core_clk = 0, ltx = 0, lrx = 0;
  always #4      rxc = ~rxc;
  always #4.1    tx_clk = ~tx_clk;
  always #5.3333 core_clk = ~core_clk;
  always #3.3333 ltx = ~ltx;
  always #3.31   lrx = ~lrx;

  logic board_arst_n = 0, rx_arst_n = 0, tx_arst_n = 0, core_arst_n = 0, ltx_arst_n = 0, lrx_arst_n = 0;
  logic rx_ctl = 0; logic [3:0] rxd = 0;
  logic txc, tx_ctl; logic [3:0] txd;
  logic rx_clk;
  logic rx_quiesce = 0, tx_quiesce = 0, tx_halt = 0, rx_drained, tx_drained;
  logic up_desc_valid, up_desc_ready = 0; up_desc_t up_desc;
  logic ds_dec_valid = 0, ds_dec_ready, queue_drop = 0; ds_decision_t ds_dec = '0;
  logic inj_valid = 0, inj_last = 0, inj_ready; logic [31:0] inj_data = 0; logic [1:0] inj_bytes = 0;
  logic marker_req = 0, cfg_strobe = 0; logic [47:0] cfg_mac = 0; logic [15:0] cfg_tpid = 0;
  logic ev_rx_good, ev_rx_fcs_error, ev_rx_length_error, ev_rx_overflow, ev_tx_frame, ev_tx_unpaired, ev_tx_dropped, ev_inject;
  logic rxb_valid, rxb_sof, rxb_eof, rxb_ready = 0; logic [63:0] rxb_data; logic [2:0] rxb_bytes;
  logic txb_valid = 0, txb_sof = 0, txb_eof = 0, txb_good = 0, txb_xoff, txb_accept; logic [63:0] txb_data = 0; logic [2:0] txb_bytes = 0;

  port_unit #(.PORT(3)) dut (
    .rgmii_rxc(rxc), .rgmii_rx_ctl(rx_ctl), .rgmii_rxd(rxd), .rgmii_txc(txc), .rgmii_tx_ctl(tx_ctl), .rgmii_txd(txd),
    .rx_clk(rx_clk), .rgmii_tx_clk(tx_clk), .core_clk(core_clk), .link_tx_sclk(ltx), .link_rx_sclk(lrx),
    .board_arst_n, .rx_arst_n, .tx_arst_n, .core_arst_n, .link_tx_arst_n(ltx_arst_n), .link_rx_arst_n(lrx_arst_n),
    .rx_quiesce, .rx_drained, .tx_quiesce, .tx_halt, .tx_drained,
    .up_desc_valid, .up_desc, .up_desc_ready, .ds_dec_valid, .ds_dec, .ds_dec_ready, .queue_drop,
    .inj_valid, .inj_data, .inj_last, .inj_bytes, .inj_ready, .marker_req,
    .cfg_gateway_mac(cfg_mac), .cfg_outer_tpid(cfg_tpid), .cfg_strobe,
    .ev_rx_good, .ev_rx_fcs_error, .ev_rx_length_error, .ev_rx_overflow, .ev_tx_frame, .ev_tx_unpaired, .ev_tx_dropped, .ev_inject,
    .rxb_valid, .rxb_data, .rxb_sof, .rxb_eof, .rxb_bytes, .rxb_ready,
    .txb_valid, .txb_data, .txb_sof, .txb_eof, .txb_bytes, .txb_good, .txb_xoff, .txb_accept);

  integer errors = 0;
  logic [7:0] e [2048];
  logic [7:0] up_frame [2048];
  task automatic fail(input string msg); begin errors++; $display("%t FAIL: %s", $time, msg); end endtask

  // ---------------------------------------------------------------- CRC
  function automatic logic [31:0] crc_bytes(input logic [7:0] data [], input integer n);
    logic [31:0] c; c = 32'hFFFFFFFF;
    for (int i = 0; i < n; i++) begin
      c ^= {24'h0, data[i]};
      for (int k = 0; k < 8; k++) c = (c >> 1) ^ (c[0] ? 32'hEDB88320 : 0);
    end
    return ~c;
  endfunction

  // ---------------------------------------------------------------- event counters
  integer n_good=0, n_fcs=0, n_len=0, n_ovf=0, n_txf=0, n_unp=0, n_drop=0, n_inj=0;
  always @(posedge core_clk) begin
    if (board_arst_n && up_desc_ready !== 1'bx) begin
    n_good += ev_rx_good; n_fcs += ev_rx_fcs_error; n_len += ev_rx_length_error; n_ovf += ev_rx_overflow;
    n_txf += ev_tx_frame; n_unp += ev_tx_unpaired; n_drop += ev_tx_dropped; n_inj += ev_inject;
    end
  end

  // ---------------------------------------------------------------- RGMII RX driver
  task automatic rgmii_byte(input logic [7:0] b, input logic dv, input logic er);
    @(negedge rxc); #2; rxd = b[3:0]; rx_ctl = dv;
    @(posedge rxc); #2; rxd = b[7:4]; rx_ctl = dv ^ er;
  endtask

  task automatic rgmii_frame(input integer n, input integer er_at);
    for (int i = 0; i < 7; i++) rgmii_byte(8'h55, 1, 0);
    rgmii_byte(8'hD5, 1, 0);
    for (int i = 0; i < n; i++) rgmii_byte(up_frame[i], 1, i == er_at);
    for (int i = 0; i < 12; i++) rgmii_byte(8'h00, 0, 0);
  endtask

  // build an upstream frame with FCS into buf, return length
  function automatic integer build_up(input logic [15:0] tpid_outer, input logic [11:0] ovid, input logic [11:0] ivid,
                                      input logic [15:0] ether, input logic [15:0] sid, input logic [15:0] proto,
                                      input integer payload, input logic [47:0] sa, input integer pppoe_len_adj);
    integer n; logic [31:0] c; logic [7:0] tmp [];
    for (int i = 0; i < 6; i++) up_frame[i] = 8'h02 + i;
    for (int i = 0; i < 6; i++) up_frame[6+i] = sa[47-8*i -: 8];
    up_frame[12] = tpid_outer[15:8]; up_frame[13] = tpid_outer[7:0];
    up_frame[14] = {4'h5, ovid[11:8]}; up_frame[15] = ovid[7:0];
    up_frame[16] = 8'h81; up_frame[17] = 8'h00;
    up_frame[18] = {4'h0, ivid[11:8]}; up_frame[19] = ivid[7:0];
    up_frame[20] = ether[15:8]; up_frame[21] = ether[7:0];
    up_frame[22] = 8'h11; up_frame[23] = 8'h00; up_frame[24] = sid[15:8]; up_frame[25] = sid[7:0];
    up_frame[26] = 8'(( payload + 2 + pppoe_len_adj) >> 8); up_frame[27] = 8'(payload + 2 + pppoe_len_adj);
    up_frame[28] = proto[15:8]; up_frame[29] = proto[7:0];
    for (int i = 0; i < payload; i++) up_frame[30+i] = 8'(i * 7 + 3);
    n = 30 + payload;
    tmp = new[n]; for (int i = 0; i < n; i++) tmp[i] = up_frame[i];
    c = crc_bytes(tmp, n);
    for (int i = 0; i < 4; i++) up_frame[n+i] = c[8*i +: 8];
    return n + 4;
  endfunction

  // ---------------------------------------------------------------- descriptor and rxb checks
  logic [$bits(up_desc_t)-1:0] desc_raw [$];
  logic [$bits(up_desc_t)-1:0] desc_seen [16]; integer desc_count = 0; up_desc_t d, d0, d5, d2, d7;
  always @(posedge core_clk) if (up_desc_valid && up_desc_ready) begin desc_seen[desc_count] = up_desc; desc_count++; end

  logic [7:0] rxb_bytes_seen [$];
  integer rxb_frames = 0; logic [7:0] rxb_hdr_seq [$]; integer rxb_hdr_len [$];
  always @(posedge ltx) if (rxb_valid && rxb_ready) begin
    if (rxb_sof) begin rxb_hdr_seq.push_back(rxb_data[7:0]); rxb_hdr_len.push_back(rxb_data[18:8]);
      if (rxb_data[63:19] != 0) fail("rxb header reserved bits"); end
    else begin
      integer nb; nb = rxb_eof ? (rxb_bytes == 0 ? 8 : rxb_bytes) : 8;
      for (int i = 0; i < nb; i++) rxb_bytes_seen.push_back(rxb_data[8*i +: 8]);
      if (rxb_eof) rxb_frames++;
    end
  end

  // ---------------------------------------------------------------- TX monitor
  logic [3:0] lo_nib; logic ctl_rise;
  logic [7:0] tx_bytes_q [$]; integer tx_frames = 0;
  logic [7:0] tx_frame_store [16][2048]; integer tx_frame_len [16];
  logic in_tx = 0;
  integer idle_run = 0, min_gap = 1000;
  always @(negedge txc) begin #1; if (!tx_ctl) idle_run++; else begin if (idle_run > 0 && idle_run < min_gap && tx_frames > 0) min_gap = idle_run; idle_run = 0; end end
  integer rxb_bubbles = 0; logic rxb_in_frame = 0;
  always @(posedge ltx) begin
    if (rxb_in_frame && rxb_ready && !rxb_valid) rxb_bubbles++;
    if (rxb_valid && rxb_ready) rxb_in_frame = !rxb_eof;
  end
  always @(posedge txc) begin #1; lo_nib = txd; ctl_rise = tx_ctl; end
  always @(negedge txc) begin
    #1;
    if (ctl_rise) begin
      if (!tx_ctl) fail("tx_ctl differs between edges");
      tx_bytes_q.push_back({txd, lo_nib}); in_tx = 1;
    end else if (in_tx) begin
      in_tx = 0;
      tx_frame_len[tx_frames] = tx_bytes_q.size();
      $write("%t TX frame %0d len %0d:", $time, tx_frames, tx_bytes_q.size());
      for (int i = 0; i < 40 && i < tx_bytes_q.size(); i++) $write(" %h", tx_bytes_q[i]);
      $write("\n");
      for (int i = 0; i < tx_bytes_q.size(); i++) tx_frame_store[tx_frames][i] = tx_bytes_q[i];
      tx_frames++;
      tx_bytes_q.delete();
    end
  end

  // check a captured TX frame: preamble, FCS residue, and contents vs expected
  task automatic check_tx(input integer n, input string name);
    logic [7:0] body []; logic [31:0] c; integer found; logic ok;
    found = -1;
    for (int idx = 0; idx < tx_frames && found < 0; idx++) begin
      ok = (tx_frame_len[idx] == n + 12);
      for (int i = 0; i < 7 && ok; i++) if (tx_frame_store[idx][i] != 8'h55) ok = 0;
      if (ok && tx_frame_store[idx][7] != 8'hD5) ok = 0;
      for (int i = 0; i < n && ok; i++) if (tx_frame_store[idx][8+i] !== e[i]) ok = 0;
      if (ok) begin
        body = new[n]; for (int i = 0; i < n; i++) body[i] = e[i];
        c = crc_bytes(body, n);
        for (int i = 0; i < 4; i++) if (tx_frame_store[idx][8+n+i] !== c[8*i +: 8]) ok = 0;
        if (!ok) fail($sformatf("%s: FCS wrong in frame %0d", name, idx));
        found = idx;
      end
    end
    if (found < 0) fail($sformatf("%s: no matching TX frame", name));
    else $display("%t TX frame %0d matches %s, %0d bytes, FCS good", $time, found, name, n);
  endtask

  // ---------------------------------------------------------------- TXB writer
  task automatic txb_frame(input logic [7:0] seq, input integer payload, input logic ipv6, input logic [2:0] prio,
                           input logic good, input integer seed);
    integer words; logic accepted; words = (payload + 7) / 8;
    @(posedge lrx); #0.1;
    // As the link receiver, the frame is judged from the writer's accept flag
    // and the judgement goes with the first word
    accepted = txb_accept;
    txb_valid = 1; txb_sof = 1; txb_eof = (words == 0); txb_good = accepted; txb_bytes = 0;
    txb_data = {41'b0, prio, ipv6, 11'(payload), seq};
    for (int w = 0; w < words; w++) begin
      @(posedge lrx); #0.1;
      txb_sof = 0; txb_eof = (w == words - 1); txb_bytes = 3'(payload % 8); txb_good = good && accepted;
      for (int b = 0; b < 8; b++) txb_data[8*b +: 8] = (8*w + b < payload) ? 8'(seed + 8*w + b) : 8'h00;
    end
    @(posedge lrx); #0.1; txb_valid = 0; txb_eof = 0; txb_sof = 0;
  endtask

  function automatic integer expected_rewrap(input logic [47:0] da, input logic [47:0] gw,
       input logic [15:0] tpid, input logic [2:0] prio, input logic [11:0] ovid, input logic [11:0] ivid,
       input logic [15:0] sid, input integer payload, input logic ipv6, input integer seed);
    integer n; n = 30 + payload; if (n < 60) n = 60;
    for (int i = 0; i < 6; i++) begin e[i] = da[47-8*i -: 8]; e[6+i] = gw[47-8*i -: 8]; end
    e[12] = tpid[15:8]; e[13] = tpid[7:0]; e[14] = {prio, 1'b0, ovid[11:8]}; e[15] = ovid[7:0];
    e[16] = 8'h81; e[17] = 8'h00; e[18] = {prio, 1'b0, ivid[11:8]}; e[19] = ivid[7:0];
    e[20] = 8'h88; e[21] = 8'h64; e[22] = 8'h11; e[23] = 8'h00; e[24] = sid[15:8]; e[25] = sid[7:0];
    e[26] = 8'((payload + 2) >> 8); e[27] = 8'(payload + 2); e[28] = 8'h00; e[29] = ipv6 ? 8'h57 : 8'h21;
    for (int i = 0; i < payload; i++) e[30+i] = 8'(seed + i);
    for (int i = 30 + payload; i < n; i++) e[i] = 0;
    return n;
  endfunction

  task automatic send_decision(input logic [7:0] seq, input logic marker, input logic forward,
                               input logic [47:0] mac, input logic [11:0] ovid, input logic [11:0] ivid, input logic [15:0] sid);
    @(posedge core_clk); #0.1;
    ds_dec = '0; ds_dec.port = 3; ds_dec.seq = seq; ds_dec.marker = marker; ds_dec.forward = forward;
    ds_dec.key.src_mac = mac; ds_dec.key.outer_vid = ovid; ds_dec.key.inner_vid = ivid; ds_dec.key.session_id = sid;
    ds_dec_valid = 1;
    do @(posedge core_clk); while (!ds_dec_ready);
    #0.1; ds_dec_valid = 0;
  endtask

  task automatic inject_frame(input integer n, input integer seed);
    integer words; words = (n + 3) / 4;
    @(posedge core_clk); #0.1;
    for (int w = 0; w < words; w++) begin
      inj_valid = 1; inj_last = (w == words - 1); inj_bytes = 2'(n % 4);
      for (int b = 0; b < 4; b++) inj_data[8*b +: 8] = 8'(seed + 4*w + b);
      do @(posedge core_clk); while (!inj_ready);
      #0.1;
    end
    inj_valid = 0; inj_last = 0;
  endtask

  // ---------------------------------------------------------------- main
  integer n1, n2, n3, n4, n5, expected_rx [$];
  initial begin
    $dumpfile("tb_port.vcd"); $dumpvars(0, tb_port);
    #100; board_arst_n = 1; rx_arst_n = 1; tx_arst_n = 1; core_arst_n = 1; ltx_arst_n = 1; lrx_arst_n = 1;
    #200;
    begin
      logic [17:0] unknown;
      unknown = {$isunknown(up_desc_valid), $isunknown(ds_dec_ready), $isunknown(inj_ready), $isunknown(rxb_valid),
                 $isunknown(txb_xoff), $isunknown(rx_drained), $isunknown(tx_drained), $isunknown(ev_rx_good),
                 $isunknown(ev_rx_fcs_error), $isunknown(ev_rx_length_error), $isunknown(ev_rx_overflow),
                 $isunknown(ev_tx_frame), $isunknown(ev_tx_unpaired), $isunknown(ev_tx_dropped), $isunknown(ev_inject),
                 $isunknown(tx_ctl), $isunknown(txc), $isunknown(txd)};
      if (unknown != 0) fail($sformatf("unknown control output after reset: %b", unknown));
    end
    // configuration
    @(posedge core_clk); #0.1; cfg_mac = 48'h0A0B0C0D0E0F; cfg_tpid = 16'h9100; cfg_strobe = 1;
    @(posedge core_clk); #0.1; cfg_strobe = 0;

    // 1: good PPPoE IPv4 session frame
    n1 = build_up(16'h88A8, 12'h123, 12'h456, 16'h8864, 16'h1234, 16'h0021, 40, 48'hAABBCCDDEEF0, 0);
    for (int i = 0; i < n1; i++) expected_rx.push_back(up_frame[i]);
    rgmii_frame(n1, -1);
    // 2: bad FCS
    n2 = build_up(16'h88A8, 12'h123, 12'h456, 16'h8864, 16'h1234, 16'h0021, 40, 48'hAABBCCDDEEF0, 0);
    up_frame[40] ^= 8'h01;
    rgmii_frame(n2, -1);
    // 3: runt (good CRC, 30 bytes)
    n3 = build_up(16'h8100, 12'h001, 12'h002, 16'h0800, 16'h0, 16'h0, 0, 48'h1, 0);
    rgmii_frame(n3, -1);
    // 4: RX_ER inside a good frame
    n4 = build_up(16'h88A8, 12'h123, 12'h456, 16'h8864, 16'h1234, 16'h0021, 40, 48'hAABBCCDDEEF0, 0);
    rgmii_frame(n4, 20);
    // 5: discovery frame, max-ish payload IPv6 session, malformed (length too large), IPoE, other
    n5 = build_up(16'h8100, 12'h7, 12'h8, 16'h8863, 16'h0000, 16'h0101, 40, 48'h112233445566, 0);
    for (int i = 0; i < n5; i++) expected_rx.push_back(up_frame[i]);
    rgmii_frame(n5, -1);
    n5 = build_up(16'h88A8, 12'hABC, 12'hDEF, 16'h8864, 16'hBEEF, 16'h0057, 1492, 48'h665544332211, 0);
    for (int i = 0; i < n5; i++) expected_rx.push_back(up_frame[i]);
    rgmii_frame(n5, -1);
    n5 = build_up(16'h88A8, 12'h1, 12'h2, 16'h8864, 16'h0042, 16'h0021, 40, 48'h1, 1);   // frame 74, PPPoE length 43 > 74 - 32, malformed
    for (int i = 0; i < n5; i++) expected_rx.push_back(up_frame[i]);
    rgmii_frame(n5, -1);
    n5 = build_up(16'h88A8, 12'h1, 12'h2, 16'h8864, 16'h0042, 16'h0021, 40, 48'h1, 0);   // PPPoE length 42 = 74 - 32, fits
    for (int i = 0; i < n5; i++) expected_rx.push_back(up_frame[i]);
    rgmii_frame(n5, -1);
    n5 = build_up(16'h88A8, 12'h9, 12'hA, 16'h86DD, 16'h0042, 16'h0021, 40, 48'h2, 0);
    for (int i = 0; i < n5; i++) expected_rx.push_back(up_frame[i]);
    rgmii_frame(n5, -1);
    n5 = build_up(16'h9100, 12'h9, 12'hA, 16'h8864, 16'h0042, 16'h0021, 40, 48'h3, 0);   // bad outer TPID
    for (int i = 0; i < n5; i++) expected_rx.push_back(up_frame[i]);
    rgmii_frame(n5, -1);
    // giant
    n5 = build_up(16'h88A8, 12'hABC, 12'hDEF, 16'h8864, 16'hBEEF, 16'h0057, 1493, 48'h665544332211, 0);
    rgmii_frame(n5, -1);

    // marker
    @(posedge core_clk); #0.1; marker_req = 1; @(posedge core_clk); #0.1; marker_req = 0;
    #2000;
    up_desc_ready = 1;
    #2000;
    rxb_ready = 1;
    #5000;

    // ---------------- checks RX
    $display("descriptors: %0d", desc_count);
    if (desc_count != 8) fail("descriptor count");
    begin
      frame_class_t exp_class [8];
      exp_class = '{CLASS_SESSION_IPV4, CLASS_DISCOVERY, CLASS_SESSION_IPV6, CLASS_MALFORMED, CLASS_SESSION_IPV4, CLASS_IPOE, CLASS_MALFORMED, CLASS_MARKER};
      d0 = desc_seen[0]; d2 = desc_seen[2]; d5 = desc_seen[5]; d7 = desc_seen[7];
      for (int i = 0; i < desc_count; i++) begin
        d = desc_seen[i];
        $display("  desc %0d: port %0d seq %0d class %0d key type %0d sid %h ovid %h ivid %h mac %h len %0d", i,
          d.port, d.seq, d.frame_class, d.key.key_type, d.key.session_id,
          d.key.outer_vid, d.key.inner_vid, d.key.src_mac, d.length);
        if (i < 8 && d.frame_class != exp_class[i]) fail($sformatf("desc %0d class", i));
        if (d.port != 3) fail("desc port");
        if (i < 7 && d.seq != i) fail("desc seq");
      end
      if (d7.seq != 6) fail("marker seq");
      if (d0.key.session_id != 16'h1234 || d0.key.outer_vid != 12'h123 || d0.key.inner_vid != 12'h456 ||
          d0.key.src_mac != 48'hAABBCCDDEEF0 || d0.length != 74 || d0.key.key_type != 0) fail("desc 0 key");
      if (d5.key.key_type != 1 || d5.key.session_id != 0) fail("ipoe key");
      if (d2.length != 1526) fail("max length");
    end
    $display("rxb frames %0d, bytes %0d expected %0d", rxb_frames, rxb_bytes_seen.size(), expected_rx.size());
    if (rxb_frames != 7) fail("rxb frame count");
    if (rxb_bytes_seen.size() != expected_rx.size()) fail("rxb byte count");
    else foreach (expected_rx[i]) if (rxb_bytes_seen[i] !== expected_rx[i]) begin fail($sformatf("rxb byte %0d", i)); break; end
    foreach (rxb_hdr_seq[i]) if (rxb_hdr_seq[i] != i) fail("rxb header seq");
    if (rxb_hdr_len[0] != 74 || rxb_hdr_len[2] != 1526) fail("rxb header length");
    $display("events: good %0d fcs %0d len %0d ovf %0d", n_good, n_fcs, n_len, n_ovf);
    if (n_good != 7 || n_fcs != 2 || n_len != 2 || n_ovf != 0) fail("rx events");

    // ---------------- TX
    txb_frame(8'd0, 46, 0, 3'd5, 1, 16);     // forward
    txb_frame(8'd1, 20, 1, 3'd2, 1, 100);    // forward, padded, IPv6
    txb_frame(8'd2, 30, 0, 3'd0, 0, 7);      // bad (discarded by writer)
    txb_frame(8'd3, 64, 0, 3'd1, 1, 50);     // unpaired: decision for 4 comes first
    txb_frame(8'd4, 1492, 0, 3'd7, 1, 9);    // forward, max
    txb_frame(8'd5, 40, 0, 3'd0, 1, 1);      // paired drop
    txb_frame(8'd6, 40, 0, 3'd0, 1, 2);      // dropped by marker 7
    txb_frame(8'd7, 40, 0, 3'd0, 1, 3);      // dropped by marker 7
    txb_frame(8'd8, 40, 0, 3'd3, 1, 4);      // forward after marker
    send_decision(8'd0, 0, 1, 48'h001122334455, 12'h010, 12'h020, 16'h0101);
    send_decision(8'd1, 0, 1, 48'h00AABBCCDDEE, 12'hF10, 12'hF20, 16'hFFFE);
    send_decision(8'd2, 0, 1, 48'h1, 12'h1, 12'h1, 16'h1);      // frame 2 never committed: discarded when 3 is head? no: head 3 newer -> discard
    send_decision(8'd4, 0, 1, 48'h665544332211, 12'h111, 12'h222, 16'h3333);
    send_decision(8'd5, 0, 0, 48'h0, 12'h0, 12'h0, 16'h0);
    send_decision(8'd7, 1, 0, 48'h0, 12'h0, 12'h0, 16'h0);
    send_decision(8'd8, 0, 1, 48'h123456789ABC, 12'h321, 12'h654, 16'h0F0F);
    // inject after
    inject_frame(64, 200);
    inject_frame(61, 77);
    #40000;
    $display("tx frames captured %0d", tx_frames);
    if (tx_frames != 6) fail("tx frame count");
    begin
      integer n;
      n = expected_rewrap(48'h001122334455, 48'h0A0B0C0D0E0F, 16'h9100, 3'd5, 12'h010, 12'h020, 16'h0101, 46, 0, 16);
      check_tx(n, "rewrap 46");
      n = expected_rewrap(48'h00AABBCCDDEE, 48'h0A0B0C0D0E0F, 16'h9100, 3'd2, 12'hF10, 12'hF20, 16'hFFFE, 20, 1, 100);
      check_tx(n, "rewrap 20 padded v6");
      n = expected_rewrap(48'h665544332211, 48'h0A0B0C0D0E0F, 16'h9100, 3'd7, 12'h111, 12'h222, 16'h3333, 1492, 0, 9);
      check_tx(n, "rewrap 1492");
      n = expected_rewrap(48'h123456789ABC, 48'h0A0B0C0D0E0F, 16'h9100, 3'd3, 12'h321, 12'h654, 16'h0F0F, 40, 0, 4);
      check_tx(n, "rewrap after marker");
      for (int i = 0; i < 64; i++) e[i] = 8'(200 + i);
      check_tx(64, "inject 64");
      for (int i = 0; i < 61; i++) e[i] = 8'(77 + i);
      check_tx(61, "inject 61");
    end
    $display("events: txf %0d unpaired %0d dropped %0d inject %0d", n_txf, n_unp, n_drop, n_inj);
    if (n_txf != 4 || n_unp != 3 || n_drop != 0 || n_inj != 2) fail("tx events");

    // ================================================================ phase 2
    $display("---- phase 2");
    $display("min TX gap %0d byte times, rxb bubbles inside frames %0d", min_gap, rxb_bubbles);
    if (min_gap < 12) fail("inter-frame gap below 12");
    if (rxb_bubbles != 0) fail("rxb bubbles inside a frame");

    // (c) RX overflow: three maximum frames with the reader stopped
    rxb_ready = 0;
    begin
      integer d0_count, f0, ovf0, good0;
      d0_count = desc_count; f0 = rxb_frames; ovf0 = n_ovf; good0 = n_good;
      for (int k = 0; k < 3; k++) begin
        n5 = build_up(16'h88A8, 12'h100 + k, 12'h200, 16'h8864, 16'h0100 + k, 16'h0021, 1492, 48'h0000000000A0 + k, 0);
        rgmii_frame(n5, -1);
      end
      #3000;
      if (desc_count != d0_count + 2) fail($sformatf("overflow: descriptors %0d expected %0d", desc_count - d0_count, 2));
      if (n_ovf != ovf0 + 1) fail("overflow event");
      rxb_ready = 1; #5000;
      if (rxb_frames != f0 + 2) fail("overflow: frames read");
      // a good frame after the overflow
      n5 = build_up(16'h88A8, 12'h300, 12'h301, 16'h8864, 16'h0300, 16'h0021, 100, 48'h0000000000B0, 0);
      rgmii_frame(n5, -1); #2000;
      if (desc_count != d0_count + 3 || rxb_frames != f0 + 3) fail("frame after overflow");
      begin up_desc_t dl; dl = desc_seen[desc_count-1]; if (dl.key.session_id != 16'h0300) fail("desc after overflow"); end
      $display("overflow test: desc +%0d frames +%0d ovf +%0d good +%0d", desc_count - d0_count, rxb_frames - f0, n_ovf - ovf0, n_good - good0);
    end

    // (d) RX reset in mid frame with the reader stopped; (e) RXC stopped in mid frame
    rxb_ready = 0;
    begin
      integer d0_count, f0; logic [7:0] last_seq; up_desc_t dl;
      dl = desc_seen[desc_count-1]; last_seq = dl.seq;
      d0_count = desc_count; f0 = rxb_frames;
      n5 = build_up(16'h88A8, 12'h400, 12'h401, 16'h8864, 16'h0400, 16'h0021, 200, 48'h0000000000C0, 0);
      rgmii_frame(n5, -1);           // committed, kept unread
      fork
        rgmii_frame(n5, -1);
        begin #500; rx_arst_n = 0; #200; rx_arst_n = 1; end
      join
      // stopped RXC: the clock generator is held low through a force
      fork
        rgmii_frame(n5, -1);
        begin #600; rx_arst_n = 0; force rxc = 0; #3000; release rxc; #100; rx_arst_n = 1; end
      join
      #200;
      n5 = build_up(16'h88A8, 12'h500, 12'h501, 16'h8864, 16'h0500, 16'h0021, 60, 48'h0000000000D0, 0);
      rgmii_frame(n5, -1);
      #2000;
      rxb_ready = 1; #4000;
      $display("rx reset test: desc +%0d frames +%0d", desc_count - d0_count, rxb_frames - f0);
      if (desc_count != d0_count + 2) fail("rx reset: descriptor count");
      dl = desc_seen[desc_count-1];
      if (dl.seq != 8'(last_seq + 2) || dl.key.session_id != 16'h0500) fail("rx reset: sequence after reset");
      if (rxb_frames != f0 + 2) fail("rx reset: frames read");
      if (rxb_hdr_seq[rxb_hdr_seq.size()-1] != 8'(last_seq + 2)) fail("rx reset: buffer header seq");
    end

    // (f) link TX reset in the middle of reading a frame
    begin
      integer f0, bytes0, hdr0; up_desc_t dl;
      rxb_ready = 0;
      n5 = build_up(16'h88A8, 12'h600, 12'h601, 16'h8864, 16'h0600, 16'h0021, 500, 48'h0000000000E0, 0);
      rgmii_frame(n5, -1);
      n5 = build_up(16'h88A8, 12'h700, 12'h701, 16'h8864, 16'h0700, 16'h0021, 80, 48'h0000000000F0, 0);
      rgmii_frame(n5, -1);
      #1000;
      f0 = rxb_frames; hdr0 = rxb_hdr_seq.size();
      @(posedge ltx); #0.1; rxb_ready = 1;
      repeat (20) @(posedge ltx);
      #0.1; ltx_arst_n = 0; rxb_ready = 0;
      #100; ltx_arst_n = 1;
      repeat (5) @(posedge ltx); #0.1;
      bytes0 = rxb_bytes_seen.size();
      rxb_ready = 1; #3000;
      $display("link tx reset test: headers +%0d, complete frames +%0d", rxb_hdr_seq.size() - hdr0, rxb_frames - f0);
      if (rxb_hdr_seq.size() != hdr0 + 2) fail("link reset: expected the next frame's header");
      if (rxb_frames != f0 + 1) fail("link reset: complete frames");
      if (rxb_bytes_seen.size() - bytes0 != n5) fail("link reset: second frame size");
      else for (int i = 0; i < n5; i++) if (rxb_bytes_seen[bytes0 + i] !== up_frame[i]) begin fail("link reset: second frame data"); break; end
    end

    // (g) TX buffer fill, XOFF and refusal with no decisions
    begin
      integer drop0, xoff_seen_at;
      drop0 = n_drop; xoff_seen_at = -1;
      for (int k = 0; k < 12; k++) begin
        txb_frame(8'(20 + k), 400, 0, 3'd0, 1, k);   // 51 words each
        if (txb_xoff && xoff_seen_at < 0) xoff_seen_at = k;
      end
      #1000;
      $display("tx fill test: xoff first seen after frame %0d, xoff now %0d, drops %0d", xoff_seen_at, txb_xoff, n_drop - drop0);
      if (xoff_seen_at != 3) fail("xoff threshold (expected after the fourth 51-word frame, 204 words)");
      if (n_drop - drop0 != 5) fail("tx refusals (expected 5 of 12 frames, refused from 320 words of fill)");
      // flush with a marker for everything up to 31
      begin
        integer unp0; unp0 = n_unp;
        send_decision(8'd31, 1, 0, 48'h0, 12'h0, 12'h0, 16'h0);
        #10000;
        if (txb_xoff) fail("xoff still set after the buffer drained");
        if (n_unp != unp0 + 7) fail($sformatf("marker flush: unpaired %0d expected 7", n_unp - unp0));
      end
    end

    // (h) tx_quiesce during a long frame drains the buffer, quiesce with
    // halt stops after the frame in progress, (i) TX reset in mid frame
    begin
      integer f0;
      f0 = tx_frames;
      txb_frame(8'd40, 1400, 0, 3'd0, 1, 1);
      txb_frame(8'd41, 100, 0, 3'd0, 1, 2);
      send_decision(8'd40, 0, 1, 48'h0A, 12'h1, 12'h2, 16'h3);
      send_decision(8'd41, 0, 1, 48'h0B, 12'h1, 12'h2, 16'h4);
      wait (tx_ctl === 1'b1);
      #2000;
      @(posedge tx_clk); #0.1; tx_quiesce = 1;
      wait (tx_drained === 1'b1);
      #3000;
      if (tx_frames != f0 + 2) fail($sformatf("tx quiesce: frames %0d expected 2", tx_frames - f0));
      begin integer n; n = expected_rewrap(48'h0A, 48'h0A0B0C0D0E0F, 16'h9100, 3'd0, 12'h1, 12'h2, 16'h3, 1400, 0, 1); check_tx(n, "frame finished under quiesce"); end
      begin integer n; n = expected_rewrap(48'h0B, 48'h0A0B0C0D0E0F, 16'h9100, 3'd0, 12'h1, 12'h2, 16'h4, 100, 0, 2); check_tx(n, "frame drained under quiesce"); end
      @(posedge tx_clk); #0.1; tx_quiesce = 0;
      #3000;
      if (tx_frames != f0 + 2) fail("tx quiesce release");
      // Halt during a frame, the next frame kept for the release
      f0 = tx_frames;
      txb_frame(8'd42, 1400, 0, 3'd0, 1, 5);
      txb_frame(8'd43, 100, 0, 3'd0, 1, 6);
      send_decision(8'd42, 0, 1, 48'h1A, 12'h1, 12'h2, 16'h13);
      send_decision(8'd43, 0, 1, 48'h1B, 12'h1, 12'h2, 16'h14);
      wait (tx_ctl === 1'b1);
      #2000;
      @(posedge tx_clk); #0.1; tx_quiesce = 1;
      #100; @(posedge tx_clk); #0.1; tx_halt = 1;
      wait (tx_drained === 1'b1);
      #3000;
      if (tx_frames != f0 + 1) fail($sformatf("tx halt: frames %0d expected 1", tx_frames - f0));
      begin integer n; n = expected_rewrap(48'h1A, 48'h0A0B0C0D0E0F, 16'h9100, 3'd0, 12'h1, 12'h2, 16'h13, 1400, 0, 5); check_tx(n, "frame finished under halt"); end
      @(posedge tx_clk); #0.1; tx_quiesce = 0; tx_halt = 0;
      #3000;
      if (tx_frames != f0 + 2) fail("tx halt release");
      begin integer n; n = expected_rewrap(48'h1B, 48'h0A0B0C0D0E0F, 16'h9100, 3'd0, 12'h1, 12'h2, 16'h14, 100, 0, 6); check_tx(n, "frame kept through halt"); end
      // TX reset in the middle of a frame
      txb_frame(8'd44, 1400, 0, 3'd0, 1, 3);
      txb_frame(8'd45, 100, 0, 3'd0, 1, 4);
      send_decision(8'd44, 0, 1, 48'h0C, 12'h1, 12'h2, 16'h5);
      send_decision(8'd45, 0, 1, 48'h0D, 12'h1, 12'h2, 16'h6);
      wait (tx_ctl === 1'b1);
      #3000; tx_arst_n = 0; #200; tx_arst_n = 1;
      #5000;
      begin integer n; n = expected_rewrap(48'h0D, 48'h0A0B0C0D0E0F, 16'h9100, 3'd0, 12'h1, 12'h2, 16'h6, 100, 0, 4); check_tx(n, "frame after TX reset"); end
    end

    // (j) rx_quiesce during a frame
    begin
      integer d0_count;
      d0_count = desc_count;
      n5 = build_up(16'h88A8, 12'h800, 12'h801, 16'h8864, 16'h0800, 16'h0021, 300, 48'h0000000000AA, 0);
      fork
        rgmii_frame(n5, -1);
        begin #800; @(posedge rxc); #0.1; rx_quiesce = 1; end
      join
      rgmii_frame(n5, -1);   // refused
      #500;
      if (!rx_drained) fail("rx_drained not set");
      if (desc_count != d0_count + 1) fail("rx quiesce: frame in progress must finish and the next be refused");
      @(posedge rxc); #0.1; rx_quiesce = 0; #200;
      rgmii_frame(n5, -1); #2000;
      if (desc_count != d0_count + 2) fail("rx quiesce release");
    end

    // (k) oversize inject dropped, then a normal one
    begin
      integer drop0, inj0, f0;
      drop0 = n_drop; inj0 = n_inj; f0 = tx_frames;
      inject_frame(1600, 5);
      inject_frame(64, 9);
      #4000;
      if (n_drop != drop0 + 1) fail("oversize inject not counted");
      if (n_inj != inj0 + 1 || tx_frames != f0 + 1) fail("inject after oversize");
      for (int i = 0; i < 64; i++) e[i] = 8'(9 + i);
      check_tx(64, "inject after oversize");
    end

    // (l) marker requested while the RX side is held in reset
    begin
      integer d0_count; up_desc_t dl, dp;
      d0_count = desc_count; dp = desc_seen[desc_count-1];
      rx_arst_n = 0; #100;
      @(posedge core_clk); #0.1; marker_req = 1; @(posedge core_clk); #0.1; marker_req = 0;
      #500; if (desc_count != d0_count) fail("marker sent while RX in reset");
      rx_arst_n = 1; #500;
      if (desc_count != d0_count + 1) fail("marker lost across RX reset");
      else begin dl = desc_seen[desc_count-1];
        if (dl.frame_class != CLASS_MARKER || dl.seq != dp.seq) fail("marker after RX reset: class or seq"); end
    end

    // (m) descriptor FIFO full: 36 minimum frames with the core side stopped
    begin
      integer d0_count, f0, ovf0; up_desc_t dl; logic [7:0] s0;
      up_desc_ready = 0; rxb_ready = 0;
      d0_count = desc_count; f0 = rxb_frames; ovf0 = n_ovf;
      dl = desc_seen[desc_count-1]; s0 = dl.seq;
      for (int k = 0; k < 36; k++) begin
        n5 = build_up(16'h88A8, 12'h900, 12'h901, 16'h8864, 16'(k), 16'h0021, 30, 48'h0000000000CC, 0);
        rgmii_frame(n5, -1);
      end
      #1000; up_desc_ready = 1; rxb_ready = 1; #3000;
      $display("descriptor FIFO full test: descriptors %0d, frames read %0d, overflows %0d",
               desc_count - d0_count, rxb_frames - f0, n_ovf - ovf0);
      if (desc_count - d0_count != rxb_frames - f0) fail("descriptors and buffered frames differ");
      if ((desc_count - d0_count) + (n_ovf - ovf0) != 36) fail("frames neither described nor counted as overflow");
      for (int i = d0_count; i < desc_count; i++) begin
        dl = desc_seen[i];
        if (dl.seq != 8'(s0 + 1 + i - d0_count)) begin fail("sequence gap in descriptors"); break; end
      end
    end

    // (n) latencies on a quiet port
    begin
      realtime t_last, t_desc, t_rxb, t_dec, t_tx, t_commit;
      integer d0_count;
      up_desc_ready = 1; rxb_ready = 1; #2000;
      d0_count = desc_count;
      n5 = build_up(16'h88A8, 12'hA00, 12'hA01, 16'h8864, 16'h0A00, 16'h0021, 60, 48'h0000000000DD, 0);
      fork
        begin rgmii_frame(n5, -1); end
        begin wait (rx_ctl === 1'b1); wait (rx_ctl === 1'b0); t_last = $realtime; end
        begin wait (rx_ctl === 1'b1); wait (rx_ctl === 1'b0); wait (up_desc_valid === 1'b1); t_desc = $realtime; end
        begin wait (rx_ctl === 1'b1); wait (rx_ctl === 1'b0); wait (rxb_valid === 1'b1 && rxb_sof === 1'b1); t_rxb = $realtime; end
      join
      $display("latency: RX_CTL low after the last FCS byte to descriptor valid %0.1f ns, to rxb header %0.1f ns",
               t_desc - t_last, t_rxb - t_last);
      txb_frame(8'd60, 46, 0, 3'd0, 1, 1);
      #2000;
      fork
        begin send_decision(8'd60, 0, 1, 48'h0E, 12'h1, 12'h2, 16'h7); t_dec = $realtime; end
        begin wait (tx_ctl === 1'b1); t_tx = $realtime; end
      join
      $display("latency: decision accepted to TX_CTL high %0.1f ns", t_tx - t_dec);
      fork
        begin send_decision(8'd61, 0, 1, 48'h0F, 12'h1, 12'h2, 16'h8); #2000; txb_frame(8'd61, 46, 0, 3'd0, 1, 1); t_commit = $realtime; end
        begin #100; @(posedge tx_ctl); t_tx = $realtime; end
      join
      $display("latency: TX buffer commit (last txb word) to TX_CTL high %0.1f ns", t_tx - t_commit);
    end
    $display("min TX gap %0d byte times", min_gap);
    if (min_gap < 12) fail("inter-frame gap below 12");
    $display("RESULT: %0d errors", errors);
    $finish;
  end

  initial begin #20_000_000; $display("TIMEOUT"); $finish; end
endmodule
