// ----------------------------------------------------------------------------
// fakeram_256x64.v    simulation model of the 256 x 64 SRAM macro
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output     [63:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [63:0] wd_in;
  input             clk;
  input             ce_in;

  reg [63:0]       memory [0:255];
  reg [63:0]       read_word;
  wire [7:0]       address;
  wire             write_enable;
  wire [63:0]      write_data;
  wire             chip_enable;

  reg [8*256-1:0]  fault_name;
  reg [8*256-1:0]  cycles_text;
  reg [7:0]        character;
  integer          counts [0:15];
  integer          count_total;
  integer          name_total;
  integer          name_index;
  integer          low;
  integer          high;
  reg [8*1024-1:0] instance_name;
  reg              fault_match;
  integer          fault_cycles;
  integer          cycle;
  integer          name_length;
  integer          instance_length;
  integer          offset;
  integer          position;
  integer          equal;
  integer          word;
  wire             fault_active;
  wire [63:0]      fault_mask;
  wire             address_known;
  reg [8*256-1:0]  bridge_name;
  reg              bridge_match;
  integer          bridge_word;
  integer          bridge_cycles;
  wire             bridge_active;
  reg [63:0]       read_value;

  // Fault injection
  // +ram_fault=NAME holds bit 5 of every word read at 1 in each instance whose
  // hierarchical name (%m) contains the string NAME. +ram_fault_cycles=N ends
  // the fault after the first N clock cycles, so that one simulation can run
  // BIST with the fault and again without it. Both take comma-separated
  // lists of equal length, the k-th count ending the k-th name's fault; an
  // instance that several names match keeps its fault until the last end.
  initial begin
    fault_match  = 1'b0;
    fault_cycles = 0;
    fault_name   = 0;
    cycles_text  = 0;
    name_length  = 0;

    if ($value$plusargs("ram_fault=%s", fault_name)) begin
      instance_name = 0;
      $sformat(instance_name, "%m");

      instance_length = 0;
      for (position = 0; position < 1024; position = position + 1)
        if (instance_name[8*position +: 8] != 8'd0)
          instance_length = position + 1;

      for (position = 0; position < 256; position = position + 1)
        if (fault_name[8*position +: 8] != 8'd0)
          name_length = position + 1;

      // Counts, first in the list first
      count_total = 0;
      if ($value$plusargs("ram_fault_cycles=%s", cycles_text)) begin
        count_total = 1;
        counts[0]   = 0;
        for (position = 255; position >= 0; position = position - 1) begin
          character = cycles_text[8*position +: 8];
          if (character == "," && count_total == 16) begin
            $display("ERROR: fakeram_256x64: more than 16 counts in +ram_fault_cycles");
            $finish;
          end
          else if (character == ",") begin
            count_total = count_total + 1;
            counts[count_total-1] = 0;
          end
          else if (character >= "0" && character <= "9")
            counts[count_total-1] = counts[count_total-1] * 10 + (character - "0");
        end
      end

      // Names, last in the list at the lowest bytes
      name_total = 1;
      for (position = 0; position < name_length; position = position + 1)
        if (fault_name[8*position +: 8] == ",")
          name_total = name_total + 1;
      if (count_total != 0 && count_total != name_total) begin
        $display("ERROR: fakeram_256x64: %0d names in +ram_fault and %0d counts in +ram_fault_cycles",
                 name_total, count_total);
        $finish;
      end

      name_index = name_total - 1;
      low        = 0;
      for (high = 0; high <= name_length; high = high + 1) begin
        if (high == name_length || fault_name[8*high +: 8] == ",") begin
          for (offset = 0; offset + high - low <= instance_length; offset = offset + 1) begin
            equal = 1;
            for (position = low; position < high; position = position + 1)
              if (instance_name[8*(offset+position-low) +: 8] != fault_name[8*position +: 8])
                equal = 0;
            if (equal == 1 && high > low) begin
              if (count_total == 0 || !fault_match ||
                  (fault_cycles != 0 && (counts[name_index] == 0 || counts[name_index] > fault_cycles)))
                fault_cycles = count_total == 0 ? 0 : counts[name_index];
              fault_match = 1'b1;
            end
          end
          name_index = name_index - 1;
          low        = high + 1;
        end
      end

      if (fault_match)
        $display("fakeram_256x64: fault in %m, bit 5 reads 1, for %0d cycles (0 for all)", fault_cycles);
    end

    // Bridge
    // +ram_bridge=NAME joins bits 4 and 5 of word +ram_bridge_word=N as a wired
    // AND in each instance whose hierarchical name contains NAME: both read as
    // the AND of the two stored bits. Only a background that writes the two
    // bits apart finds it. +ram_bridge_cycles=N ends it after N clock cycles.
    bridge_match  = 1'b0;
    bridge_name   = 0;
    bridge_word   = 0;
    bridge_cycles = 0;

    if ($value$plusargs("ram_bridge=%s", bridge_name)) begin
      instance_name = 0;
      $sformat(instance_name, "%m");

      instance_length = 0;
      for (position = 0; position < 1024; position = position + 1)
        if (instance_name[8*position +: 8] != 8'd0)
          instance_length = position + 1;

      name_length = 0;
      for (position = 0; position < 256; position = position + 1)
        if (bridge_name[8*position +: 8] != 8'd0)
          name_length = position + 1;

      for (offset = 0; offset + name_length <= instance_length; offset = offset + 1) begin
        equal = 1;
        for (position = 0; position < name_length; position = position + 1)
          if (instance_name[8*(offset+position) +: 8] != bridge_name[8*position +: 8])
            equal = 0;
        if (equal == 1 && name_length > 0)
          bridge_match = 1'b1;
      end

      if (!$value$plusargs("ram_bridge_word=%d", bridge_word)) begin
        $display("ERROR: fakeram_256x64: +ram_bridge needs +ram_bridge_word");
        $finish;
      end
      if (!$value$plusargs("ram_bridge_cycles=%d", bridge_cycles))
        bridge_cycles = 0;

      if (bridge_match)
        $display("fakeram_256x64: bridge in %m, bits 4 and 5 of word %0d, for %0d cycles (0 for all)",
                 bridge_word, bridge_cycles);
    end
  end

  initial
    cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  assign fault_active  = fault_match && (fault_cycles == 0 || cycle < fault_cycles);
  assign fault_mask    = fault_active ? 64'h0000_0000_0000_0020 : 64'h0;
  assign bridge_active = bridge_match && (bridge_cycles == 0 || cycle < bridge_cycles);

  // Input hold and read delay
  // Inputs reach the array 10 ps late and read data leaves 25 ps after the
  // clock. In a zero-delay netlist simulation a cell flop can see the clock a
  // few delta cycles before or after the macro, and the delays keep the macro
  // from taking an input of the same edge and the flops from taking its new
  // read data. Files compiled after this one without a timescale of their own
  // inherit its 1ns/1ps.
  assign #0.010 chip_enable  = ce_in;
  assign #0.010 write_enable = we_in;
  assign #0.010 address      = addr_in;
  assign #0.010 write_data   = wd_in;
  assign #0.025 rd_out       = read_word;

  assign address_known = (^address === 1'b0) || (^address === 1'b1);

  // Write
  // A write enable, chip enable or address that is unknown while a write can
  // happen makes every word unknown.
  always @(posedge clk) begin
    if (chip_enable === 1'b1 && write_enable === 1'b1 && address_known)
      memory[address] <= write_data;
    else if (chip_enable !== 1'b0 && write_enable !== 1'b0)
      for (word = 0; word < 256; word = word + 1)
        memory[word] <= {64{1'bx}};
  end

  // Read
  // Read data is valid only in the cycle after a read, and unknown after a
  // write or a cycle without chip enable.
  always @(posedge clk) begin
    if (chip_enable === 1'b1 && write_enable === 1'b0 && address_known) begin
      read_value = memory[address] | fault_mask;
      if (bridge_active && address == bridge_word) begin
        read_value[4] = read_value[4] & read_value[5];
        read_value[5] = read_value[4];
      end
      read_word <= read_value;
    end
    else
      read_word <= {64{1'bx}};
  end

endmodule
