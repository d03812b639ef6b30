/* An SRAM view whose cell group is never closed */
library(unclosed_sram) {
    time_unit : "1ns";
    cell(unclosed_sram) {
        area : 10.0;
        pin(clk) {
            direction : input;
            clock : true;
            internal_power() {
                rise_power(scalar) { values ("1.0"); }
            }
        }
}
