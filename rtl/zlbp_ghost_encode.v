// ============================================================================
// zlbp_ghost_encode.v : floor code of a 32-bit magnitude
// ============================================================================

module zlbp_ghost_encode (
  input  [31:0] value,
  output [15:0] code
);

  // Leading one
  reg [4:0] lead;
  integer   position;

  always @(*) begin
    lead = 5'd0;
    for (position = 0; position < 32; position = position + 1) begin
      if (value[position]) begin
        lead = position[4:0];
      end
    end
  end

  // Normalize and truncate
  wire [31:0] normal;
  wire        wide;

  assign normal = value << (5'd31 - lead);
  assign wide  = |value[31:11];

  assign code = wide ? {lead - 5'd10, normal[30:20]} : {5'd0, value[10:0]};

endmodule
