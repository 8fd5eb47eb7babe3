// ============================================================================
// settle_min_logic.sv
// ECO logic in front of the changed D pins
// ============================================================================

// Write decode and read-back, placed beside the register port's fields
module settle_min_access (
  input  logic        start,
  input  logic        field_write,
  input  logic [11:0] field_addr,
  input  logic [11:0] access_addr,
  input  logic [20:0] settle_min,
  input  logic [20:0] read_value,
  output logic        settle_write,
  output logic [20:0] read_next
);

  localparam logic [11:0] ADDR_CONFIG = 12'h405;
  localparam logic [11:0] ADDR_SETTLE = 12'h406;

  logic settle_read;
  logic config_read;

  // Write enable of the SETTLE_MIN clock gates
  assign settle_write = start & field_write & (field_addr == ADDR_SETTLE);

  // Read data bits 20:0, whose existing cone gives 0 at both addresses
  assign settle_read = (access_addr == ADDR_SETTLE);
  assign config_read = (access_addr == ADDR_CONFIG);

  always_comb begin
    read_next = read_value | (settle_min & {21{settle_read}});
    read_next[4] = read_next[4] | config_read;
  end

endmodule

// Settle floor at the queue head, placed beside the blanker word registers
module settle_min_compare (
  input  logic [20:0] settle_min,
  input  logic [20:0] head_settle,
  output logic [20:0] word_settle
);

  assign word_settle = (settle_min > head_settle) ? settle_min : head_settle;

endmodule
