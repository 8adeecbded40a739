// ============================================================================
// design.h      Simulation model built from netlist and cells
// ============================================================================

#pragma once

#include "expression.h"
#include "liberty.h"
#include "netlist.h"

#include <cstdint>
#include <string>
#include <vector>

struct Gate {
    int output;
    int function;
    int first_input;
    int input_count;
    int instance;
    int level;
};

// Roles of a state element's input pins
enum PinRole : uint8_t { ROLE_CLOCK = 1, ROLE_DATA = 2, ROLE_CLEAR = 4 };

struct Sequential {
    bool latch;
    int  instance;
    int  first_input;
    int  input_count;
    int  clock_function;   // clocked_on of a flop, enable of a latch
    int  data_function;    // next_state of a flop, data_in of a latch
    int  clear_function;   // -1 where absent
    int  preset_function;
    int  state_net;        // read by output gates, -1 where none does
    int  inverse_net;
    int  output_net;       // pins that only copy the state, -1 where absent
    int  inverted_output_net;
};

struct MacroPort {
    int              clock, enable, write, read;
    int              bist_clock, bist_select, bist_enable, bist_write, bist_read;
    std::vector<int> address, data, mask;
    std::vector<int> bist_address, bist_data, bist_mask;
    std::vector<int> output;
};

struct Macro {
    int                    address_bits;
    int                    data_bits;
    std::vector<MacroPort> ports;
};

// Where a fault on one cell pin acts
struct PinSite {
    std::string      pin;
    bool             output;
    int              net;
    std::vector<int> gate_reads;        // pairs of gate, local input
    std::vector<int> sequential_reads;  // pairs of element, local input
};

struct CellInstance {
    std::string          name;
    std::string          cell;
    bool                 in_universe;
    std::vector<PinSite> pins;
};

struct Design {
    std::vector<std::string>  net_names;
    std::vector<int>          input_nets;
    std::vector<std::string>  input_names;
    std::vector<int>          output_nets;
    std::vector<std::string>  output_names;
    int                       power_on_net = -1;   // program time past the supervisor delay

    std::vector<Program>      programs;
    std::vector<Function>     functions;
    std::vector<Gate>         gates;
    std::vector<int>          gate_inputs;
    std::vector<Sequential>   sequentials;
    std::vector<int>          sequential_inputs;
    std::vector<Macro>        macros;
    std::vector<std::string>  macro_names;
    std::vector<CellInstance> instances;
    int                       level_count = 0;

    // Fanout, compressed by net
    std::vector<int> gate_fanout_start, gate_fanout;
    std::vector<int> sequential_fanout_start, sequential_fanout;
    std::vector<uint8_t> sequential_fanout_role;   // which functions of the element read the net

    // Statistics
    int skipped_no_logic = 0;
    int skipped_empty = 0;
    int bond_pads = 0;
    int pad_cells = 0;
    int logic_cells = 0;
    int undriven_read_nets = 0;

    void build(Netlist& netlist, const Liberty& liberty);
    int net_count() const { return static_cast<int>(net_names.size()); }
    int find_input(const std::string& name) const;
    int find_output(const std::string& name) const;
    std::vector<int> flops_fed_by_macros() const;
};
