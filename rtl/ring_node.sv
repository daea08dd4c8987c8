// Register ring node
//
// The ring side answers requests from the register ring and keeps the master copy of the enables, and the core side
// keeps the copy that the scheduler uses and runs the core register bus. They exchange two request/answer toggle
// pairs, one for the enables and one for counter accesses, each bit through a two-flop synchronizer. The data beside
// a toggle is held in its own domain until the toggle comes back.
module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  output logic        global_en,
  output logic [63:0] port_en,
  output logic [63:0] link_en,
  output logic        enables_valid,
  output logic        reg_req,
  output logic        reg_write,
  output logic [14:0] reg_addr,
  output logic [15:0] reg_wdata,
  input  logic        reg_ack,
  input  logic        reg_error,
  input  logic [15:0] reg_rdata
);

  // Ring to core
  logic        enables_request;
  logic        master_global;
  logic [63:0] master_ports;
  logic [63:0] master_links;
  logic        access_request;
  logic        access_write;
  logic [14:0] access_address;
  logic [15:0] access_data;

  // Core to ring
  logic        enables_answer;
  logic        access_answer;
  logic        answer_error;
  logic [15:0] answer_data;

  ring_port u_port (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .scan_en        (scan_en),
    .core_rst       (core_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .enables_request(enables_request),
    .master_global  (master_global),
    .master_ports   (master_ports),
    .master_links   (master_links),
    .access_request (access_request),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .enables_answer (enables_answer),
    .access_answer  (access_answer),
    .answer_error   (answer_error),
    .answer_data    (answer_data)
  );

  ring_core_side u_core (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .ring_rst       (ring_rst),
    .enables_request(enables_request),
    .master_global  (master_global),
    .master_ports   (master_ports),
    .master_links   (master_links),
    .access_request (access_request),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .enables_answer (enables_answer),
    .access_answer  (access_answer),
    .answer_error   (answer_error),
    .answer_data    (answer_data),
    .global_en      (global_en),
    .port_en        (port_en),
    .link_en        (link_en),
    .enables_valid  (enables_valid),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_error      (reg_error),
    .reg_rdata      (reg_rdata)
  );

endmodule
