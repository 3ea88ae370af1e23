library(fakeram_256x64) {
    time_unit : "1ns";
    voltage_unit : "1V";
    capacitive_load_unit (1,pf);
    cell(fakeram_256x64) {
    pin(clk)   {
        direction : input;
        capacitance : 0.025;
        clock : true;
    }
    pin(ce_in) {
        direction : input;
    }
    }
}
