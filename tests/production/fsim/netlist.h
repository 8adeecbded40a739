// ============================================================================
// netlist.h      Flat structural Verilog reader
// ============================================================================

#pragma once

#include <string>
#include <unordered_map>
#include <vector>

// Net indexes below are fixed for the constants and the floating net
enum FixedNet : int { NET_ZERO = 0, NET_ONE = 1, NET_FLOATING = 2, FIXED_NETS = 3 };

struct Connection {
    std::string      pin;
    std::vector<int> nets;   // most significant bit first, -1 where open
};

struct Instance {
    std::string             cell;
    std::string             name;
    std::vector<Connection> connections;
};

struct Port {
    std::string name;
    bool        input = true;
    int         net = -1;
};

struct Netlist {
    std::string                          module;
    std::vector<std::string>             net_names;
    std::unordered_map<std::string, int> net_index;
    std::vector<Port>                    ports;
    std::vector<Instance>                instances;

    void read(const std::string& path);
    int net(const std::string& name);
};
