// Field mapper build choices of the 1.2 GHz grade

package field_mapper_grade_pkg;

  // Levels of each carry-save tree built from gates, bit l - 1 for level l
  // A clear bit builds the level's full adders from the kit's cell. The choice and its reason are in the
  // specification, "Full-adder build by grade". This grade keeps release 1.1's build, every level from gates,
  // until a build with the cell meets its period within the starting utilization.
  localparam logic [15:0] FIR_GROUP_GATE_LEVELS = 16'hFFFF;
  localparam logic [15:0] FIR_FINAL_GATE_LEVELS = 16'hFFFF;
  localparam logic [15:0] ARCCOS_GATE_LEVELS = 16'hFFFF;
  localparam logic [15:0] PRODUCT_GATE_LEVELS = 16'hFFFF;

  // First column of the products' gate-built levels; the columns below keep the cell
  localparam int PRODUCT_GATE_FIRST_BIT = 0;

  // Full-adder cells of every tree in the SLVT flavour (same area, faster, more leakage)
  localparam bit SLVT_ADDER_CELLS = 1'b0;

endpackage
