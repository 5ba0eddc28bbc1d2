// Bad case of the reset-cone check: the synchronized core reset is sampled by
// two registers of the fabric half and gates a clock, as in release 1.3
module tinikling_otg (hclk, clk, rst_n, hresetn, acked, test_mode, gated);
  input hclk;
  input clk;
  input rst_n;
  input hresetn;
  input acked;
  input test_mode;
  output gated;

  wire synced_n;
  wire link_n;
  wire set_running;
  wire first_qn;
  wire second_qn;
  wire fabric_synced_n;
  wire fabric_flag_qn;

  DFFASRHQNx1_ASAP7_75t_L \u_cdc.u_core_reset_sync.u_second  (.CLK(hclk), .D(first_qn), .RESETN(1'b1), .SETN(rst_n), .QN(second_qn));
  AO22x1_ASAP7_75t_L \u_cdc.u_core_reset_sync.u_bypass  (.A1(rst_n), .A2(test_mode), .B1(second_qn), .B2(1'b1), .Y(synced_n));
  AND2x2_ASAP7_75t_L \u_cdc.link  (.A(hresetn), .B(synced_n), .Y(link_n));
  AND2x2_ASAP7_75t_L \u_cdc.set_running  (.A(acked), .B(link_n), .Y(set_running));
  DFFHQNx1_ASAP7_75t_L \u_cdc.mbist_taken  (.CLK(hclk), .D(link_n), .QN());
  DFFHQNx1_ASAP7_75t_L \u_cdc.mbist_running  (.CLK(hclk), .D(set_running), .QN());
  ICGx1_ASAP7_75t_L \u_cdc.u_gate_fabric_status.u_icg  (.CLK(hclk), .ENA(link_n), .SE(test_mode), .GCLK(gated));
  AO22x1_ASAP7_75t_L \u_cdc.u_fabric_reset_sync.u_bypass  (.A1(hresetn), .A2(test_mode), .B1(1'b1), .B2(1'b1), .Y(fabric_synced_n));
  DFFHQNx1_ASAP7_75t_L \u_cdc.fabric_in_reset  (.CLK(clk), .D(fabric_synced_n), .QN(fabric_flag_qn));
endmodule
