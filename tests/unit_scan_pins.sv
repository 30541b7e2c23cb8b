// The unit benches connect their unit by name and drive no scan pins, so the test enable of the
// unit's clock gates is declared here, in the compilation unit, and held low.
logic scan_enable = 1'b0;
