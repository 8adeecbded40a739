// ============================================================================
// design.cpp      Simulation model built from netlist and cells
// ============================================================================

#include "design.h"

#include "common.h"

#include <algorithm>
#include <map>
#include <regex>

namespace {

// The kit's integrated clock gate: the latch is open while CLK is low and
// takes GATE or SCE
const char* const CLOCK_GATE_INPUTS = "CLK GATE SCE|int_GATE";
const char* const CLOCK_GATE_TABLE  = "L L L : - : L, L L H : - : H, L H L : - : H, L H H : - : H, H - - : - : N";

std::string normalise_space(const std::string& text) {
    std::string result;
    bool space = false;
    for (char c : text) {
        if (c == ' ' || c == '\t' || c == '\n' || c == '\r' || c == '\\') {
            space = !result.empty();
            continue;
        }
        if (space && c != ',') result += ' ';
        space = false;
        result += c;
    }
    return result;
}

std::vector<int> least_first(const std::vector<int>& nets) { return {nets.rbegin(), nets.rend()}; }

class Builder {
public:
    Builder(Design& design, Netlist& netlist, const Liberty& liberty)
        : design_(design), netlist_(netlist), liberty_(liberty) {}

    void run() {
        for (size_t index = 0; index < netlist_.instances.size(); ++index) add_instance(netlist_.instances[index]);
        design_.power_on_net = netlist_.net("<power_on>");
        design_.net_names = netlist_.net_names;
        add_ports();
        build_fanout();
        levelise();
    }

private:
    Design&        design_;
    Netlist&       netlist_;
    const Liberty& liberty_;

    // Cells of one type share their functions, which keeps the table small
    int add_program(Program program) {
        auto found = program_index_.find(program.codes);
        if (found != program_index_.end()) return found->second;
        design_.programs.push_back(std::move(program));
        int index = static_cast<int>(design_.programs.size()) - 1;
        design_.functions.push_back(flatten_function(design_.programs.back(), index));
        program_index_.emplace(design_.programs.back().codes, index);
        return index;
    }

    std::map<std::vector<int16_t>, int> program_index_;

    // ------------------------------------------------------------------------
    // Instances
    // ------------------------------------------------------------------------

    void add_instance(const Instance& instance) {
        bool connected = false;
        for (const auto& connection : instance.connections) connected |= !connection.nets.empty();

        if (starts_with(instance.cell, "RM_IHPSG13_")) {
            add_macro(instance);
            return;
        }
        if (instance.cell == "supply_supervisor") {
            add_supervisor(instance);
            return;
        }
        if (starts_with(instance.cell, "bondpad")) {
            ++design_.bond_pads;
            return;
        }
        const LibertyCell* cell = liberty_.cell(instance.cell);
        if (!cell) {
            if (!connected) {
                ++design_.skipped_empty;
                return;
            }
            fail("instance " + instance.name + ": cell " + instance.cell + " is in no Liberty file");
        }
        if (!cell->has_logic() && cell->states.empty() && !cell->has_statetable) {
            ++design_.skipped_no_logic;
            return;
        }
        add_cell(instance, *cell);
    }

    void add_cell(const Instance& instance, const LibertyCell& cell) {
        std::string where = "instance " + instance.name + " (" + cell.name + ")";
        int instance_index = static_cast<int>(design_.instances.size());
        CellInstance record{instance.name, cell.name, !cell.pad, {}};
        if (cell.pad) ++design_.pad_cells;
        else ++design_.logic_cells;

        std::map<std::string, int> pin_net;
        for (const auto& connection : instance.connections) {
            const LibertyPin* pin = cell.pin(connection.pin);
            if (!pin) fail(where + ": no pin " + connection.pin);
            if (connection.nets.size() > 1) fail(where + ": pin " + connection.pin + " is wider than one bit");
            if (!connection.nets.empty()) pin_net[connection.pin] = connection.nets[0];
        }
        auto net_of = [&](const std::string& pin) {
            auto found = pin_net.find(pin);
            return found == pin_net.end() ? static_cast<int>(NET_FLOATING) : found->second;
        };

        // Pin sites, only for connected pins
        std::map<std::string, int> site_of;
        for (const auto& pin : cell.pins) {
            if (pin.direction == Direction::Internal) continue;
            if (pin.direction == Direction::Inout) fail(where + ": inout pin " + pin.name + " is not supported");
            if (!pin_net.count(pin.name)) continue;
            site_of[pin.name] = static_cast<int>(record.pins.size());
            record.pins.push_back({pin.name, pin.direction == Direction::Output, pin_net[pin.name], {}, {}});
        }

        // State of flops, latches and the clock gate
        if (cell.states.size() > 1) fail(where + ": more than one ff or latch group");
        if (!cell.states.empty() || cell.has_statetable) {
            Sequential element{};
            element.instance = instance_index;
            element.first_input = static_cast<int>(design_.sequential_inputs.size());
            std::vector<std::string> inputs;
            for (const auto& pin : cell.pins) {
                if (pin.direction == Direction::Input) inputs.push_back(pin.name);
            }
            auto resolve = [&](const std::string& name) -> int {
                auto found = std::find(inputs.begin(), inputs.end(), name);
                return found == inputs.end() ? -1 : static_cast<int>(found - inputs.begin());
            };
            std::string state_name;
            std::string inverse_name;
            if (cell.has_statetable) {
                if (normalise_space(cell.statetable_inputs) != normalise_space(CLOCK_GATE_INPUTS) ||
                    normalise_space(cell.statetable_table) != normalise_space(CLOCK_GATE_TABLE)) {
                    fail(where + ": statetable is not the known clock gate table");
                }
                element.latch = true;
                element.clock_function = add_program(compile_function("!CLK", resolve, where));
                element.data_function = add_program(compile_function("GATE+SCE", resolve, where));
                element.clear_function = element.preset_function = -1;
                state_name = "int_GATE";
            } else {
                const LibertyState& state = cell.states[0];
                element.latch = state.latch;
                element.clock_function =
                    add_program(compile_function(state.latch ? state.enable : state.clocked_on, resolve, where));
                element.data_function =
                    add_program(compile_function(state.latch ? state.data_in : state.next_state, resolve, where));
                element.clear_function =
                    state.clear.empty() ? -1 : add_program(compile_function(state.clear, resolve, where));
                element.preset_function =
                    state.preset.empty() ? -1 : add_program(compile_function(state.preset, resolve, where));
                if (element.clear_function >= 0 && element.preset_function >= 0) {
                    fail(where + ": clear and preset together are not supported");
                }
                state_name = state.state_name;
                inverse_name = state.inverse_name;
            }
            element.state_net = element.inverse_net = -1;
            element.output_net = element.inverted_output_net = -1;
            state_name_ = state_name;
            inverse_name_ = inverse_name;
            int element_index = static_cast<int>(design_.sequentials.size());
            for (size_t local = 0; local < inputs.size(); ++local) {
                design_.sequential_inputs.push_back(net_of(inputs[local]));
                auto site = site_of.find(inputs[local]);
                if (site != site_of.end()) {
                    record.pins[site->second].sequential_reads.push_back(element_index);
                    record.pins[site->second].sequential_reads.push_back(static_cast<int>(local));
                }
            }
            element.input_count = static_cast<int>(inputs.size());
            design_.sequentials.push_back(element);
        }

        // Outputs as gates, except pins that copy the state
        bool stateful = !cell.states.empty() || cell.has_statetable;
        for (const auto& pin : cell.pins) {
            if (pin.direction != Direction::Output || !pin_net.count(pin.name)) continue;
            if (pin.function.empty()) fail(where + ": output " + pin.name + " has no function");
            if (stateful) {
                std::string function = normalise_space(pin.function);
                Sequential& element = design_.sequentials.back();
                bool plain = function == state_name_ || function == "!" + inverse_name_;
                bool inverted = function == inverse_name_ || function == "!" + state_name_;
                int& slot = plain ? element.output_net : element.inverted_output_net;
                if ((plain || inverted) && slot < 0) {
                    slot = pin_net[pin.name];
                    continue;
                }
            }
            std::vector<int>         nets;
            std::vector<std::string> names;
            auto resolve = [&](const std::string& name) -> int {
                auto found = std::find(names.begin(), names.end(), name);
                if (found != names.end()) return static_cast<int>(found - names.begin());
                if (stateful && (name == state_name_ || name == inverse_name_)) {
                    Sequential& element = design_.sequentials.back();
                    int& net = name == state_name_ ? element.state_net : element.inverse_net;
                    if (net < 0) net = netlist_.net(instance.name + "/" + name);
                    nets.push_back(net);
                } else {
                    const LibertyPin* input = cell.pin(name);
                    if (!input || input->direction != Direction::Input) return -1;
                    nets.push_back(net_of(name));
                }
                names.push_back(name);
                return static_cast<int>(names.size()) - 1;
            };
            Program program = compile_function(pin.function, resolve, where);
            if (!pin.three_state.empty()) {
                Program disable = compile_function(pin.three_state, resolve, where);
                program.codes.insert(program.codes.end(), disable.codes.begin(), disable.codes.end());
                program.codes.push_back(OP_NOT);
                program.codes.push_back(OP_TRI);
                program.depth = std::max(program.depth, disable.depth + 1);
            }
            Gate gate{};
            gate.output = pin_net[pin.name];
            gate.function = add_program(program);
            gate.first_input = static_cast<int>(design_.gate_inputs.size());
            gate.input_count = static_cast<int>(nets.size());
            gate.instance = instance_index;
            int gate_index = static_cast<int>(design_.gates.size());
            for (size_t local = 0; local < nets.size(); ++local) {
                design_.gate_inputs.push_back(nets[local]);
                auto site = site_of.find(names[local]);
                if (site != site_of.end()) {
                    record.pins[site->second].gate_reads.push_back(gate_index);
                    record.pins[site->second].gate_reads.push_back(static_cast<int>(local));
                }
            }
            design_.gates.push_back(gate);
        }
        design_.instances.push_back(std::move(record));
    }

    // por_n is low before the delay and while trim[3:2] is 3
    void add_supervisor(const Instance& instance) {
        std::vector<int> trim;
        int              por_n = -1;
        for (const auto& connection : instance.connections) {
            if (connection.pin == "trim") trim = least_first(connection.nets);
            else if (connection.pin == "por_n" && connection.nets.size() == 1) por_n = connection.nets[0];
            else fail("supervisor " + instance.name + ": unexpected pin " + connection.pin);
        }
        if (trim.size() != 4 || por_n < 0) fail("supervisor " + instance.name + ": needs trim[3:0] and por_n");
        Program program;
        program.codes = {0, 1, 2, OP_AND, OP_NOT, OP_AND};
        program.depth = 3;
        Gate gate{};
        gate.output = por_n;
        gate.function = add_program(program);
        gate.first_input = static_cast<int>(design_.gate_inputs.size());
        gate.input_count = 3;
        gate.instance = -1;
        design_.gate_inputs.push_back(netlist_.net("<power_on>"));
        design_.gate_inputs.push_back(trim[3]);
        design_.gate_inputs.push_back(trim[2]);
        design_.gates.push_back(gate);
    }

    // ------------------------------------------------------------------------
    // Memory macros
    // ------------------------------------------------------------------------

    void add_macro(const Instance& instance) {
        std::string where = "macro " + instance.name + " (" + instance.cell + ")";
        std::smatch match;
        static const std::regex shape("RM_IHPSG13_([12])P_([0-9]+)x([0-9]+)_c[0-9]_bm_bist");
        if (!std::regex_match(instance.cell, match, shape)) fail(where + ": unknown macro type");
        int port_count = std::stoi(match[1]);
        int words = std::stoi(match[2]);
        int bits = std::stoi(match[3]);

        std::map<std::string, std::vector<int>> pins;
        for (const auto& connection : instance.connections) pins[connection.pin] = least_first(connection.nets);
        auto bus = [&](const std::string& name, int width) {
            auto found = pins.find(name);
            if (found == pins.end() || static_cast<int>(found->second.size()) != width) {
                fail(where + ": pin " + name + " must have " + std::to_string(width) + " bits");
            }
            std::vector<int> nets = found->second;
            for (auto& net : nets) {
                if (net < 0) net = NET_FLOATING;
            }
            return nets;
        };
        auto single = [&](const std::string& name) { return bus(name, 1)[0]; };

        Macro macro;
        macro.data_bits = bits;
        macro.address_bits = 0;
        while ((1 << macro.address_bits) < words) ++macro.address_bits;
        if ((1 << macro.address_bits) != words) fail(where + ": word count is not a power of two");
        for (int port = 0; port < port_count; ++port) {
            std::string prefix = port == 0 ? "A_" : "B_";
            MacroPort record;
            record.clock = single(prefix + "CLK");
            record.enable = single(prefix + "MEN");
            record.write = single(prefix + "WEN");
            record.read = single(prefix + "REN");
            record.bist_clock = single(prefix + "BIST_CLK");
            record.bist_select = single(prefix + "BIST_EN");
            record.bist_enable = single(prefix + "BIST_MEN");
            record.bist_write = single(prefix + "BIST_WEN");
            record.bist_read = single(prefix + "BIST_REN");
            record.address = bus(prefix + "ADDR", macro.address_bits);
            record.data = bus(prefix + "DIN", bits);
            record.mask = bus(prefix + "BM", bits);
            record.bist_address = bus(prefix + "BIST_ADDR", macro.address_bits);
            record.bist_data = bus(prefix + "BIST_DIN", bits);
            record.bist_mask = bus(prefix + "BIST_BM", bits);
            record.output = bus(prefix + "DOUT", bits);
            macro.ports.push_back(std::move(record));
        }
        macro_names_.push_back(instance.name);
        design_.macros.push_back(std::move(macro));
    }

    // ------------------------------------------------------------------------
    // Ports, fanout and levels
    // ------------------------------------------------------------------------

    void add_ports() {
        for (const auto& port : netlist_.ports) {
            if (port.input) {
                design_.input_nets.push_back(port.net);
                design_.input_names.push_back(port.name);
            } else {
                design_.output_nets.push_back(port.net);
                design_.output_names.push_back(port.name);
            }
        }
    }

    static void compress(int nets, const std::vector<std::pair<int, int>>& pairs, std::vector<int>& start,
                         std::vector<int>& items) {
        start.assign(nets + 1, 0);
        for (auto [net, item] : pairs) ++start[net + 1];
        for (int i = 0; i < nets; ++i) start[i + 1] += start[i];
        items.assign(pairs.size(), 0);
        std::vector<int> fill(start.begin(), start.end() - 1);
        for (auto [net, item] : pairs) items[fill[net]++] = item;
    }

    void build_fanout() {
        int nets = design_.net_count();
        std::vector<std::pair<int, int>> gate_pairs, sequential_pairs;
        for (size_t g = 0; g < design_.gates.size(); ++g) {
            const Gate& gate = design_.gates[g];
            for (int i = 0; i < gate.input_count; ++i) {
                int net = design_.gate_inputs[gate.first_input + i];
                bool repeated = false;
                for (int j = 0; j < i; ++j) repeated |= design_.gate_inputs[gate.first_input + j] == net;
                if (!repeated) gate_pairs.emplace_back(net, static_cast<int>(g));
            }
        }
        std::vector<std::pair<int, int>> role_pairs;
        for (size_t s = 0; s < design_.sequentials.size(); ++s) {
            const Sequential& element = design_.sequentials[s];
            std::vector<uint8_t> roles(element.input_count, 0);
            auto mark = [&](int function, uint8_t role) {
                if (function < 0) return;
                for (auto code : design_.programs[function].codes) {
                    if (code >= 0) roles[code] |= role;
                }
            };
            mark(element.clock_function, ROLE_CLOCK);
            mark(element.data_function, ROLE_DATA);
            mark(element.clear_function, ROLE_CLEAR);
            mark(element.preset_function, ROLE_CLEAR);
            for (int i = 0; i < element.input_count; ++i) {
                int net = design_.sequential_inputs[element.first_input + i];
                bool repeated = false;
                for (int j = 0; j < i; ++j) repeated |= design_.sequential_inputs[element.first_input + j] == net;
                if (repeated) continue;
                uint8_t role = 0;
                for (int j = i; j < element.input_count; ++j) {
                    if (design_.sequential_inputs[element.first_input + j] == net) role |= roles[j];
                }
                sequential_pairs.emplace_back(net, static_cast<int>(s));
                role_pairs.emplace_back(net, role);
            }
        }
        compress(nets, gate_pairs, design_.gate_fanout_start, design_.gate_fanout);
        compress(nets, sequential_pairs, design_.sequential_fanout_start, design_.sequential_fanout);
        std::vector<int> roles;
        compress(nets, role_pairs, design_.sequential_fanout_start, roles);
        design_.sequential_fanout_role.assign(roles.begin(), roles.end());
    }

    void levelise() {
        int nets = design_.net_count();
        std::vector<int> driver(nets, -1);
        std::vector<char> source(nets, 0);
        auto claim_source = [&](int net, const std::string& what) {
            if (net < FIXED_NETS) fail(what + " drives a constant");
            if (source[net] || driver[net] >= 0) fail("net " + design_.net_names[net] + " has two drivers");
            source[net] = 1;
        };
        for (int net : design_.input_nets) claim_source(net, "input port");
        claim_source(design_.power_on_net, "supervisor");
        for (const auto& element : design_.sequentials) {
            for (int net : {element.state_net, element.inverse_net, element.output_net, element.inverted_output_net}) {
                if (net >= 0) claim_source(net, "state of " + design_.instances[element.instance].name);
            }
        }
        for (size_t m = 0; m < design_.macros.size(); ++m) {
            for (const auto& port : design_.macros[m].ports) {
                for (int net : port.output) {
                    if (net == NET_FLOATING) continue;
                    claim_source(net, "macro " + macro_names_[m]);
                }
            }
        }
        for (size_t g = 0; g < design_.gates.size(); ++g) {
            int net = design_.gates[g].output;
            if (net < FIXED_NETS) fail("a gate output is tied to a constant: " + design_.net_names[net]);
            if (source[net] || driver[net] >= 0) fail("net " + design_.net_names[net] + " has two drivers");
            driver[net] = static_cast<int>(g);
        }

        // Levels by depth-first search, with loop detection
        std::vector<int> state(design_.gates.size(), 0);
        std::vector<std::pair<int, int>> stack;
        int deepest = 0;
        for (size_t root = 0; root < design_.gates.size(); ++root) {
            if (state[root]) continue;
            stack.emplace_back(static_cast<int>(root), 0);
            state[root] = 1;
            while (!stack.empty()) {
                auto& [g, next] = stack.back();
                Gate& gate = design_.gates[g];
                if (next < gate.input_count) {
                    int net = design_.gate_inputs[gate.first_input + next];
                    ++next;
                    int d = driver[net];
                    if (d < 0) continue;
                    if (state[d] == 1) fail("combinational loop through net " + design_.net_names[net]);
                    if (state[d] == 0) {
                        state[d] = 1;
                        stack.emplace_back(d, 0);
                    }
                    continue;
                }
                int level = 0;
                for (int i = 0; i < gate.input_count; ++i) {
                    int d = driver[design_.gate_inputs[gate.first_input + i]];
                    if (d >= 0) level = std::max(level, design_.gates[d].level + 1);
                }
                gate.level = level;
                deepest = std::max(deepest, level);
                state[g] = 2;
                stack.pop_back();
            }
        }
        design_.level_count = deepest + 1;

        std::vector<char> read(nets, 0);
        for (int net : design_.gate_inputs) read[net] = 1;
        for (int net : design_.sequential_inputs) read[net] = 1;
        for (int net = FIXED_NETS; net < nets; ++net) {
            if (read[net] && !source[net] && driver[net] < 0) ++design_.undriven_read_nets;
        }
    }

    std::vector<std::string> macro_names_;
    std::string              state_name_;
    std::string              inverse_name_;

public:
    const std::vector<std::string>& macro_names() const { return macro_names_; }
};

}  // namespace

// ----------------------------------------------------------------------------
// Design
// ----------------------------------------------------------------------------

void Design::build(Netlist& netlist, const Liberty& liberty) {
    Builder builder(*this, netlist, liberty);
    builder.run();
    macro_names = builder.macro_names();
}

int Design::find_input(const std::string& name) const {
    for (size_t i = 0; i < input_names.size(); ++i) {
        if (input_names[i] == name) return static_cast<int>(i);
    }
    return -1;
}

int Design::find_output(const std::string& name) const {
    for (size_t i = 0; i < output_names.size(); ++i) {
        if (output_names[i] == name) return static_cast<int>(i);
    }
    return -1;
}

// Flops whose functional data input reaches a macro output through gates
// alone, latches included
std::vector<int> Design::flops_fed_by_macros() const {
    int nets = net_count();
    std::vector<char> from_macro(nets, 0);
    for (const auto& macro : macros) {
        for (const auto& port : macro.ports) {
            for (int net : port.output) {
                if (net >= FIXED_NETS) from_macro[net] = 1;
            }
        }
    }
    std::vector<int> order(gates.size());
    for (size_t g = 0; g < gates.size(); ++g) order[g] = static_cast<int>(g);
    std::sort(order.begin(), order.end(), [&](int a, int b) { return gates[a].level < gates[b].level; });

    // Latches pass data, so their state joins the cone; repeat until stable
    for (int pass = 0; pass < 4; ++pass) {
        for (int g : order) {
            const Gate& gate = gates[g];
            for (int i = 0; i < gate.input_count; ++i) {
                if (from_macro[gate_inputs[gate.first_input + i]]) from_macro[gate.output] = 1;
            }
        }
        for (const auto& element : sequentials) {
            if (!element.latch) continue;
            for (int i = 0; i < element.input_count; ++i) {
                if (!from_macro[sequential_inputs[element.first_input + i]]) continue;
                for (int net : {element.state_net, element.inverse_net, element.output_net, element.inverted_output_net}) {
                    if (net >= 0) from_macro[net] = 1;
                }
            }
        }
    }
    std::vector<int> result;
    for (size_t s = 0; s < sequentials.size(); ++s) {
        const Sequential& element = sequentials[s];
        if (element.latch) continue;
        const Program& data = programs[element.data_function];
        bool fed = false;
        for (auto code : data.codes) {
            if (code >= 0 && from_macro[sequential_inputs[element.first_input + code]]) fed = true;
        }
        if (fed) result.push_back(static_cast<int>(s));
    }
    return result;
}
