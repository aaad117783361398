library (ram_4x2) {
    delay_model : table_lookup;
    time_unit : "1ns";
    voltage_unit : "1V";
    current_unit : "1mA";
    capacitive_load_unit (1, ff);
    type (ram_4x2_DATA) {
        base_type : array;
        data_type : bit;
        bit_width : 2;
        bit_from : 1;
        bit_to : 0;
        downto : true;
    }
    type (ram_4x2_ADDRESS) {
        base_type : array;
        data_type : bit;
        bit_width : 2;
        bit_from : 1;
        bit_to : 0;
        downto : true;
    }
    cell (ram_4x2) {
        area : 1.0;
        interface_timing : true;
        memory () {
            type : ram;
            address_width : 2;
            word_width : 2;
        }
        pin (clk) {
            direction : input;
            capacitance : 0.001;
            clock : true;
        }
        bus (rd_out) {
            bus_type : ram_4x2_DATA;
            direction : output;
            memory_read () {
                address : addr_in;
            }
        }
        pin (we_in) {
            direction : input;
            capacitance : 0.001;
        }
        pin (ce_in) {
            direction : input;
            capacitance : 0.001;
        }
        bus (addr_in) {
            bus_type : ram_4x2_ADDRESS;
            direction : input;
            capacitance : 0.001;
        }
        bus (wd_in) {
            bus_type : ram_4x2_DATA;
            direction : input;
            capacitance : 0.001;
            memory_write () {
                address : addr_in;
                clocked_on : "clk";
            }
        }
    }
}
