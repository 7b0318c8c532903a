// SRAM fault under test

// The bench arms one stuck cell at a time. sram is the SRAM number of the BIST status (0 to 9), -1 while none is
// armed.
package mbt_fault_pkg;
  int sram = -1;
  int address = 0;
  int bit_index = 0;
  bit value = 1'b0;
endpackage
