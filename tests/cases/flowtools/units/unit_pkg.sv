// ============================================================================
// unit_pkg.sv
// Item type of the unit test block
// ============================================================================

package unit_pkg;

  typedef struct packed {
    logic [3:0]  tag;
    logic [11:0] value;
  } item_t;

endpackage
