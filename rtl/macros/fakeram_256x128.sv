// 256 x 128 single-port SRAM model

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [127:0] memory [256];

  // Stick one read bit at 1 in the instances that +sram_fault names, until
  // +sram_fault_ns. The list holds parts of instance paths separated by commas
  // (u_meta_cache.u_way1,u_part2.u_line_buf). The stored words stay intact, so
  // a memory BIST run after that time passes again.
  localparam int WIDTH = 128;

  string fault_list;
  logic  fault_armed = 1'b0;
  int    fault_bit = 0;
  int    fault_ns = 0;

  function automatic logic path_contains(input string path, input string part);
    for (int i = 0; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Drop the escapes that a flat netlist puts in its instance names
  function automatic string plain_path(input string path);
    string plain;
    plain = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ") begin
        plain = {plain, path.substr(i, i)};
      end
    end
    return plain;
  endfunction

  function automatic logic names_instance(input string list, input string path);
    int start;
    start = 0;
    path = plain_path(path);
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > start && path_contains(path, list.substr(start, i - 1))) return 1'b1;
        start = i + 1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [WIDTH-1:0] fault_mask();
    if (fault_armed && $realtime < real'(fault_ns)) begin
      return WIDTH'(1) << (fault_bit % WIDTH);
    end
    return '0;
  endfunction

  initial begin
    if ($value$plusargs("sram_fault=%s", fault_list)) begin
      void'($value$plusargs("sram_fault_bit=%d", fault_bit));
      void'($value$plusargs("sram_fault_ns=%d", fault_ns));
      fault_armed = names_instance(fault_list, $sformatf("%m"));
      if (fault_armed) begin
        $display("NOTE %m: read bit %0d stuck at 1 until %0d ns", fault_bit % WIDTH, fault_ns);
      end
    end
  end

  // Read the old word on every enabled cycle, then write
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= fault_mask() | memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
