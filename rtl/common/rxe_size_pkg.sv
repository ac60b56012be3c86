// Size of the design: NUM_STATES, the number of NFA states in each tile, 128 to 224. The tile takes
// it as its parameter's default and the cluster as its own size, which it passes to its
// configuration unit and merge, so that the tiles and the units that read and write their rule
// images agree. The tile is a hardened block, instantiated without parameters, so a change of size
// is made here, for both levels at once.
package rxe_size_pkg;
  localparam int NUM_STATES = 128;
endpackage
