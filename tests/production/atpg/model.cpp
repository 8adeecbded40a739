// ============================================================================
// model.cpp      Capture steps unrolled into one node graph
// ============================================================================

#include "model.h"

#include "common.h"
#include "rails.h"
#include "simulate.h"

#include <algorithm>
#include <fstream>
#include <map>
#include <sstream>

const char* const STEP_NAMES[STEPS] = {"shift", "drive", "fall", "rise", "reload"};

// ----------------------------------------------------------------------------
// Chains and conditions
// ----------------------------------------------------------------------------

void Chains::read(const std::string& path, const Design& design) {
    std::map<std::string, int> element_of;
    for (size_t s = 0; s < design.sequentials.size(); ++s) {
        element_of.emplace(design.instances[design.sequentials[s].instance].name, static_cast<int>(s));
    }
    element_flop.assign(design.sequentials.size(), -1);
    std::istringstream stream(read_file(path));
    std::string line;
    int number = 0;
    while (std::getline(stream, line)) {
        ++number;
        std::string where = path + ":" + std::to_string(number);
        auto hash = line.find('#');
        if (hash != std::string::npos) line.resize(hash);
        auto words = split_words(line);
        if (words.empty()) continue;
        if (words[0] == "chain") {
            int index = static_cast<int>(parse_integer(words.at(1), where));
            if (index != static_cast<int>(cells.size())) fail(where + ": chains out of order");
            cells.emplace_back();
            continue;
        }
        if (words.size() != 6) fail(where + ": expected six columns");
        int chain = static_cast<int>(parse_integer(words[0], where));
        int position = static_cast<int>(parse_integer(words[1], where));
        if (chain < 0 || chain >= static_cast<int>(cells.size())) fail(where + ": undeclared chain");
        if (position != static_cast<int>(cells[chain].size())) fail(where + ": position out of order");
        bool lockup = words[2] == "lockup";
        if (!lockup && words[2] != "flop") fail(where + ": unknown kind " + words[2]);
        auto found = element_of.find(words[3]);
        if (found == element_of.end()) fail(where + ": no state element " + words[3]);
        if (design.sequentials[found->second].latch != lockup) fail(where + ": " + words[3] + " is not a " + words[2]);
        ChainCell cell{chain, position, lockup, words[5] == "fall", found->second, words[3]};
        if (!lockup) {
            if (element_flop[cell.element] >= 0) fail(where + ": " + words[3] + " listed twice");
            element_flop[cell.element] = static_cast<int>(flops.size());
            flops.emplace_back(chain, position);
        }
        cells[chain].push_back(cell);
    }
    if (flops.empty()) fail(path + ": no chain flops");
}

void Conditions::read(const std::string& path) {
    std::istringstream stream(read_file(path));
    std::string line;
    int number = 0;
    while (std::getline(stream, line)) {
        ++number;
        std::string where = path + ":" + std::to_string(number);
        auto hash = line.find('#');
        if (hash != std::string::npos) line.resize(hash);
        auto words = split_words(line);
        if (words.empty()) continue;
        auto level = [&](size_t index) {
            long value = parse_integer(words.at(index), where);
            if (value != 0 && value != 1) fail(where + ": level must be 0 or 1");
            return static_cast<int>(value);
        };
        if (words[0] == "clock" && words.size() == 2) clocks.push_back(words[1]);
        else if (words[0] == "scan_enable" && words.size() == 2) scan_enable = words[1];
        else if (words[0] == "hold" && words.size() == 3) held.emplace_back(words[1], level(2));
        else if (words[0] == "free" && words.size() == 3) free.emplace_back(words[1], level(2));
        else if (words[0] == "scan_input" && words.size() == 2) scan_inputs.push_back(words[1]);
        else if (words[0] == "unstrobed" && words.size() == 2) unstrobed.push_back(words[1]);
        else if (words[0] == "load" && words.size() == 3) loads.emplace_back(words[1], level(2));
        else fail(where + ": unparsed line");
    }
    if (clocks.empty() || scan_enable.empty()) fail(path + ": needs a clock and the scan enable");
}

// ----------------------------------------------------------------------------
// Capture frames of the fault simulator
// ----------------------------------------------------------------------------

void Frames::read(const std::string& prefix, const Design& design) {
    std::istringstream names(read_file(prefix + ".nets"));
    std::string line;
    int count = 0;
    while (std::getline(names, line)) {
        if (count >= design.net_count() || line != design.net_names[count]) {
            fail(prefix + ".nets: net " + std::to_string(count) + " differs from the netlist");
        }
        ++count;
    }
    if (count != design.net_count()) fail(prefix + ".nets: " + std::to_string(count) + " nets, the netlist has more");
    nets = count;
    std::istringstream index(read_file(prefix + ".index"));
    while (std::getline(index, line)) {
        auto words = split_words(line);
        if (words.size() != 2) fail(prefix + ".index: unparsed line " + line);
        patterns.push_back(static_cast<int>(parse_integer(words[0], prefix + ".index")));
    }
    std::string data = read_file(prefix + ".bin");
    if (data.size() != 2 * patterns.size() * static_cast<size_t>(nets)) {
        fail(prefix + ".bin: " + std::to_string(data.size()) + " bytes for " + std::to_string(patterns.size()) +
             " edges of " + std::to_string(nets) + " nets");
    }
    rows.assign(data.begin(), data.end());
    if (patterns.empty()) fail(prefix + ": no capture edges");
}

std::vector<int8_t> held_levels(const Frames& frames, const Design& design, const Chains& chains) {
    std::vector<int8_t> held(design.sequentials.size(), 2);
    for (size_t s = 0; s < design.sequentials.size(); ++s) {
        if (chains.element_flop[s] >= 0) continue;
        const Sequential& element = design.sequentials[s];
        int net = element.output_net >= 0 ? element.output_net : element.state_net;
        bool inverted = false;
        if (net < 0) {
            net = element.inverted_output_net >= 0 ? element.inverted_output_net : element.inverse_net;
            inverted = true;
        }
        if (net < 0) continue;
        int level = frames.before(0)[net];
        for (size_t edge = 1; edge < frames.patterns.size() && level != 2; ++edge) {
            if (frames.before(static_cast<int>(edge))[net] != level) level = 2;
        }
        held[s] = static_cast<int8_t>(level == 2 ? 2 : inverted ? 1 - level : level);
    }
    return held;
}

// ----------------------------------------------------------------------------
// Graph
// ----------------------------------------------------------------------------

Model::Model(const Design& design_in, const Chains& chains_in, const Conditions& conditions_in,
             const std::vector<int8_t>& held, const ModelOptions& options)
    : design(design_in), chains(chains_in), conditions(conditions_in), held_(held), options_(options) {
    int nets = design.net_count();
    driver_gate_.assign(nets, -1);
    driver_element_.assign(nets, -1);
    driver_inverted_.assign(nets, 0);
    macro_bit_.assign(nets, {-1, -1, -1});
    input_port_.assign(nets, -1);
    for (size_t g = 0; g < design.gates.size(); ++g) driver_gate_[design.gates[g].output] = static_cast<int>(g);
    for (size_t s = 0; s < design.sequentials.size(); ++s) {
        const Sequential& element = design.sequentials[s];
        for (int net : {element.state_net, element.output_net}) {
            if (net >= 0) driver_element_[net] = static_cast<int>(s);
        }
        for (int net : {element.inverse_net, element.inverted_output_net}) {
            if (net < 0) continue;
            driver_element_[net] = static_cast<int>(s);
            driver_inverted_[net] = 1;
        }
    }
    for (size_t m = 0; m < design.macros.size(); ++m) {
        const auto& ports = design.macros[m].ports;
        for (size_t p = 0; p < ports.size(); ++p) {
            for (size_t b = 0; b < ports[p].output.size(); ++b) {
                int net = ports[p].output[b];
                if (net >= FIXED_NETS) macro_bit_[net] = {static_cast<int>(m), static_cast<int>(p), static_cast<int>(b)};
            }
        }
    }
    for (size_t i = 0; i < design.input_nets.size(); ++i) input_port_[design.input_nets[i]] = static_cast<int>(i);

    net_memo_.assign(STEPS, std::vector<int>(nets, -1));
    state_memo_.assign(STEPS, std::vector<int>(design.sequentials.size(), -1));
    busy_.assign(STEPS, std::vector<char>(nets, 0));
    gate_nodes_.resize(design.gates.size());
    element_function_nodes_.resize(design.sequentials.size());
    net_nodes_.resize(nets);

    // Free variables: the loaded bits, then the inputs of capture cycles 1 and 2
    load_variable.assign(chains.flops.size(), -1);
    for (size_t f = 0; f < chains.flops.size(); ++f) {
        load_variable[f] = static_cast<int>(free.size());
        free.push_back({static_cast<int>(f), -1, 0});
    }
    input_variable.assign(2, std::vector<int>(conditions.free.size(), -1));
    for (int cycle = 1; cycle <= 2; ++cycle) {
        for (size_t i = 0; i < conditions.free.size(); ++i) {
            input_variable[cycle - 1][i] = static_cast<int>(free.size());
            free.push_back({-1, static_cast<int>(i), cycle});
        }
    }
    next_flop_.assign(chains.flops.size(), -1);
    for (const auto& cells : chains.cells) {
        int later = -1;
        for (size_t position = cells.size(); position-- > 0;) {
            if (cells[position].lockup) continue;
            int flop = chains.element_flop[cells[position].element];
            next_flop_[flop] = later;
            later = flop;
        }
    }
    pinned.assign(free.size(), 2);
    for (const auto& [instance, level] : conditions.loads) {
        int found = -1;
        for (size_t f = 0; f < chains.flops.size() && found < 0; ++f) {
            const auto& [chain, position] = chains.flops[f];
            if (chains.cells[chain][position].instance == instance) found = static_cast<int>(f);
        }
        if (found < 0) fail("the conditions load " + instance + ", which is no chain flop");
        pinned[load_variable[found]] = static_cast<int8_t>(level);
    }
    free_node.assign(free.size(), -1);
    for (size_t v = 0; v < free.size(); ++v) {
        Node node{NodeKind::Free};
        node.origin = static_cast<int>(v);
        free_node[v] = add(node, {});
    }

    // Pin levels at each step
    input_source_.assign(STEPS, std::vector<int>(design.input_nets.size(), -1));
    std::vector<char> assigned(design.input_nets.size(), 0);
    auto find = [&](const std::string& name) {
        int index = design.find_input(name);
        if (index < 0) fail("the conditions name " + name + ", which is no input of the netlist");
        if (assigned[index]) fail("the conditions give " + name + " twice");
        assigned[index] = 1;
        return index;
    };
    for (const auto& name : conditions.clocks) {
        int index = find(name);
        for (int step = 0; step < STEPS; ++step) {
            int level = step == FALL && !options_.skip_fall ? 0 : 1;
            input_source_[step][index] = constant(level);
        }
    }
    {
        int index = find(conditions.scan_enable);
        for (int step = 0; step < STEPS; ++step) {
            input_source_[step][index] = constant(step == SHIFT || step == RELOAD ? 1 : 0);
        }
    }
    for (const auto& [name, level] : conditions.held) {
        int index = find(name);
        for (int step = 0; step < STEPS; ++step) input_source_[step][index] = constant(level);
    }
    for (size_t i = 0; i < conditions.free.size(); ++i) {
        int index = find(conditions.free[i].first);
        input_source_[SHIFT][index] = constant(conditions.free[i].second);
        for (int step = DRIVE; step <= RISE; ++step) input_source_[step][index] = free_node[input_variable[0][i]];
        input_source_[RELOAD][index] = free_node[input_variable[1][i]];
    }
    scan_enable_net_ = design.input_nets[design.find_input(conditions.scan_enable)];
    for (const auto& name : conditions.scan_inputs) {
        int index = find(name);
        input_source_[SHIFT][index] = unknown();
        for (int step = DRIVE; step < STEPS; ++step) input_source_[step][index] = constant(0);
    }
    for (size_t i = 0; i < assigned.size(); ++i) {
        if (!assigned[i]) fail("the conditions leave input " + design.input_names[i] + " open");
    }

    // Observation points: every chain flop after the capture, the strobed outputs
    for (size_t f = 0; f < chains.flops.size(); ++f) {
        const ChainCell& cell = chains.cells[chains.flops[f].first][chains.flops[f].second];
        observations.push_back({state_at(cell.element, RELOAD), static_cast<int>(f), -1});
    }
    for (size_t o = 0; o < design.output_nets.size(); ++o) {
        const std::string& name = design.output_names[o];
        if (std::find(conditions.unstrobed.begin(), conditions.unstrobed.end(), name) != conditions.unstrobed.end()) {
            continue;
        }
        observations.push_back({net_at(design.output_nets[o], FALL), -1, static_cast<int>(o)});
    }
    if (options_.complete) {
        for (int step : {FALL, RISE}) {
            for (int net = 0; net < nets; ++net) net_at(net, step);
            for (size_t s = 0; s < design.sequentials.size(); ++s) state_at(static_cast<int>(s), step);
        }
    }
    finish();
}

int Model::add(Node node, const std::vector<int>& inputs) {
    Key key;
    key.words = {static_cast<int>(node.kind), node.origin, node.function, node.inverted, node.net, node.forced, node.level};
    key.words.insert(key.words.end(), inputs.begin(), inputs.end());
    bool source = node.kind == NodeKind::Free;
    if (!source) {
        auto found = unique_.find(key);
        if (found != unique_.end()) return found->second;
    }
    node.first = static_cast<int>(node_inputs.size());
    node.count = static_cast<int>(inputs.size());
    node_inputs.insert(node_inputs.end(), inputs.begin(), inputs.end());

    // Level with every free variable unknown
    WordAlgebra algebra;
    Logic<WordAlgebra> logic{algebra};
    std::vector<Lanes> in;
    for (int input : inputs) {
        int level = nodes[input].level;
        in.push_back(level == 2 ? logic.unknown() : logic.constant(level));
    }
    Lanes value = logic.unknown();
    switch (node.kind) {
        case NodeKind::Constant: value = logic.constant(node.level); break;
        case NodeKind::Unknown:
        case NodeKind::Free: break;
        case NodeKind::Gate:
        case NodeKind::Function: {
            const Function& function = design.functions[node.function];
            value = logic.function(function, design.programs[function.program >= 0 ? function.program : 0], in.data());
            break;
        }
        case NodeKind::Flop:
            value = logic.flop(in[0], in[1], in[2], in[3]);
            if (node.count > 4) value = logic.clear(value, in[4], node.forced);
            break;
        case NodeKind::Latch:
            value = logic.latch(in[0], in[1], in[2]);
            if (node.count > 3) value = logic.clear(value, in[3], node.forced);
            break;
        case NodeKind::State: value = node.inverted ? logic.invert(in[0]) : in[0]; break;
    }
    node.level = static_cast<uint8_t>(lane_level(value, 0));
    nodes.push_back(node);
    int index = static_cast<int>(nodes.size()) - 1;
    if (!source) unique_.emplace(std::move(key), index);
    return index;
}

int Model::constant(int level) {
    if (constants_[level] < 0) {
        Node node{NodeKind::Constant};
        node.level = static_cast<uint8_t>(level);
        constants_[level] = add(node, {});
    }
    return constants_[level];
}

int Model::unknown() {
    if (constants_[2] < 0) constants_[2] = add(Node{NodeKind::Unknown}, {});
    return constants_[2];
}

// ----------------------------------------------------------------------------
// Macro outputs
// ----------------------------------------------------------------------------

// A latch node with a constant data or state input serves as a three-valued
// AND, OR or NOT, so that the stand-in's conditions need no node kind that
// the cube search and the simulation don't already evaluate
int Model::both(int a, int b) {
    if (a == constants_[0] || b == constants_[0]) return constant(0);
    if (a == constants_[1] || a == b) return b;
    if (b == constants_[1]) return a;
    return add(Node{NodeKind::Latch}, {a, b, constant(0)});
}

int Model::either(int a, int b) {
    if (a == constants_[1] || b == constants_[1]) return constant(1);
    if (a == constants_[0] || a == b) return b;
    if (b == constants_[0]) return a;
    return add(Node{NodeKind::Latch}, {a, constant(1), b});
}

int Model::inverse(int a) {
    if (a == constants_[0]) return constant(1);
    if (a == constants_[1]) return constant(0);
    return add(Node{NodeKind::Latch}, {a, constant(0), constant(1)});
}

// 1 only where both are known and equal
int Model::same(int a, int b) { return either(both(a, b), both(inverse(a), inverse(b))); }

int Model::choose(int select, int low, int high) {
    if (low == high) return low;
    return either(both(inverse(select), low), both(select, high));
}

int Model::macro_pin(int macro, int port, int net, int bist_net, int step) {
    int select = net_at(design.macros[macro].ports[port].bist_select, step);
    return choose(select, net_at(net, step), net_at(bist_net, step));
}

// A BIST_EN change within one cycle before a macro edge makes the stand-in
// forget the macro, and the capture edge comes one cycle after the last
// shift edge, so BIST_EN must also hold across that shift edge
int Model::select_steady(int net, int step) {
    int result = same(before_last_shift(net_at(net, SHIFT)), net_at(net, SHIFT));
    for (int s = SHIFT; s < step; ++s) result = both(result, same(net_at(net, s), net_at(net, s + 1)));
    return result;
}

// A node of the shift step rebuilt on the levels before the last shift edge,
// where every chain flop held what its next flop in the chain was loaded with
int Model::before_last_shift(int node) {
    auto found = shifted_.find(node);
    if (found != shifted_.end()) return found->second;
    const Node& original = nodes[node];
    int result = node;
    if (original.kind == NodeKind::Free) {
        int flop = free[original.origin].flop;
        if (flop >= 0) result = next_flop_[flop] >= 0 ? free_node[load_variable[next_flop_[flop]]] : unknown();
    } else if (original.count > 0) {
        std::vector<int> inputs(inputs_of(node), inputs_of(node) + original.count);
        for (int& input : inputs) input = before_last_shift(input);
        Node copy = original;
        copy.level = 2;
        result = add(copy, inputs);
    }
    shifted_[node] = result;
    return result;
}

// The stand-in's words are all unknown after the load, because every edge
// with scan_en high clears them. A read in the capture is then defined only
// where it reads through a sure write on its own port: a rising clock, MEN,
// WEN and REN at 1, every address bit known, no write that the other port
// may make to the same word, and BIST_EN known and unchanged since the load.
int Model::read_through(int macro, int port, int step) {
    auto found = macro_memo_.find({macro, port, step});
    if (found != macro_memo_.end()) return found->second;
    const auto& ports = design.macros[macro].ports;
    int before = step - 1;
    auto pin = [&](int p, int net, int bist_net, int at) { return macro_pin(macro, p, net, bist_net, at); };

    int result = inverse(net_at(scan_enable_net_, step));
    for (size_t q = 0; q < ports.size(); ++q) result = both(result, select_steady(ports[q].bist_select, step));

    const MacroPort& own = ports[port];
    int rise = both(inverse(pin(port, own.clock, own.bist_clock, before)), pin(port, own.clock, own.bist_clock, step));
    result = both(result, rise);
    result = both(result, pin(port, own.enable, own.bist_enable, before));
    result = both(result, pin(port, own.write, own.bist_write, before));
    result = both(result, pin(port, own.read, own.bist_read, before));
    for (size_t i = 0; i < own.address.size(); ++i) {
        int bit = pin(port, own.address[i], own.bist_address[i], before);
        result = both(result, either(bit, inverse(bit)));
    }

    // A clock that turns from 1 to X may still rise, so only a sure 0 or a
    // steady 1 rules the other port's write out
    if (ports.size() == 2) {
        int other = 1 - port;
        const MacroPort& far = ports[other];
        int clock_before = pin(other, far.clock, far.bist_clock, before);
        int clock_now = pin(other, far.clock, far.bist_clock, step);
        int active = both(clock_now, inverse(both(clock_before, clock_now)));
        int write = both(active, both(pin(other, far.enable, far.bist_enable, before),
                                      pin(other, far.write, far.bist_write, before)));
        int differ = constant(0);
        for (size_t i = 0; i < own.address.size(); ++i) {
            int mine = pin(port, own.address[i], own.bist_address[i], before);
            int theirs = pin(other, far.address[i], far.bist_address[i], before);
            differ = either(differ, either(both(mine, inverse(theirs)), both(inverse(mine), theirs)));
        }
        result = both(result, either(inverse(write), differ));
    }
    macro_memo_[{macro, port, step}] = result;
    return result;
}

// The output keeps its level where no port's edge can clear the macro and
// its own port can't read
int Model::output_kept(int macro, int port, int step) {
    auto found = macro_memo_.find({macro, port, step + STEPS});
    if (found != macro_memo_.end()) return found->second;
    const auto& ports = design.macros[macro].ports;
    int before = step - 1;
    int scan = net_at(scan_enable_net_, step);

    int result = constant(1);
    for (size_t q = 0; q < ports.size(); ++q) {
        const MacroPort& each = ports[q];
        result = both(result, select_steady(each.bist_select, step));
        int clock_before = macro_pin(macro, static_cast<int>(q), each.clock, each.bist_clock, before);
        int clock_now = macro_pin(macro, static_cast<int>(q), each.clock, each.bist_clock, step);
        int active = both(clock_now, inverse(both(clock_before, clock_now)));
        result = both(result, either(inverse(active), inverse(scan)));
        if (static_cast<int>(q) != port) continue;
        int reading = both(active, both(macro_pin(macro, port, each.enable, each.bist_enable, before),
                                        macro_pin(macro, port, each.read, each.bist_read, before)));
        result = both(result, inverse(reading));
    }
    macro_memo_[{macro, port, step + STEPS}] = result;
    return result;
}

// Written bits read through where the mask is 1, and nothing else is known.
// Only the fall and the rise can hold a macro edge, and the reload is left
// unknown because scan_en rises there.
int Model::macro_output(int net, int step) {
    if (step != FALL && step != RISE) return unknown();
    const auto [macro, port, bit] = macro_bit_[net];
    const MacroPort& own = design.macros[macro].ports[port];
    int before = step - 1;
    int previous = step == FALL ? unknown() : net_at(net, FALL);
    int kept = add(Node{NodeKind::Latch}, {output_kept(macro, port, step), previous, unknown()});
    int written = both(read_through(macro, port, step), macro_pin(macro, port, own.mask[bit], own.bist_mask[bit], before));
    if (written == constants_[0]) return kept;
    return add(Node{NodeKind::Latch}, {written, macro_pin(macro, port, own.data[bit], own.bist_data[bit], before), kept});
}

int Model::net_at(int net, int step) {
    int& memo = net_memo_[step][net];
    if (memo >= 0) return memo;
    if (net == NET_ZERO) return memo = constant(0);
    if (net == NET_ONE) return memo = constant(1);
    if (net == NET_FLOATING) return memo = unknown();
    if (net == design.power_on_net) return memo = constant(1);
    if (input_port_[net] >= 0) return memo = input_source_[step][input_port_[net]];

    // A loop takes the net's value from the step before
    if (busy_[step][net]) {
        ++cuts;
        if (cut_names.size() < 20) cut_names.push_back(design.net_names[net] + " at " + STEP_NAMES[step]);
        return step == 0 ? unknown() : net_at(net, step - 1);
    }
    busy_[step][net] = 1;
    int result;
    if (macro_bit_[net][0] >= 0) {
        result = macro_output(net, step);
    } else if (driver_gate_[net] >= 0) {
        int g = driver_gate_[net];
        const Gate& gate = design.gates[g];
        std::vector<int> inputs;
        for (int i = 0; i < gate.input_count; ++i) inputs.push_back(net_at(design.gate_inputs[gate.first_input + i], step));
        Node node{NodeKind::Gate};
        node.function = gate.function;
        node.origin = g;
        node.net = net;
        node.step = step;
        size_t before = nodes.size();
        result = add(node, inputs);
        if (nodes.size() > before) gate_nodes_[g].push_back(result);
    } else if (driver_element_[net] >= 0) {
        int e = driver_element_[net];
        int state = state_at(e, step);
        Node node{NodeKind::State};
        node.origin = e;
        node.net = net;
        node.inverted = static_cast<uint8_t>(driver_inverted_[net]);
        node.step = step;
        result = add(node, {state});
    } else {
        result = unknown();
    }
    if (result != unknown() && result != constants_[0] && result != constants_[1] &&
        std::find(net_nodes_[net].begin(), net_nodes_[net].end(), result) == net_nodes_[net].end()) {
        net_nodes_[net].push_back(result);
    }
    busy_[step][net] = 0;
    return memo = result;
}

// Pins the function doesn't read stay unknown, so that a clock or clear
// doesn't pull in the data cone
int Model::function_at(int element, int function, int step) {
    const Sequential& sequential = design.sequentials[element];
    std::vector<char> read(sequential.input_count, 0);
    for (int16_t code : design.programs[function].codes) {
        if (code >= 0) read[code] = 1;
    }
    std::vector<int> inputs;
    for (int i = 0; i < sequential.input_count; ++i) {
        inputs.push_back(read[i] ? net_at(design.sequential_inputs[sequential.first_input + i], step) : unknown());
    }
    Node node{NodeKind::Function};
    node.function = function;
    node.origin = element;
    node.step = step;
    size_t before = nodes.size();
    int result = add(node, inputs);
    if (nodes.size() > before) element_function_nodes_[element].push_back(result);
    return result;
}

int Model::state_at(int element, int step) {
    int& memo = state_memo_[step][element];
    if (memo >= 0) return memo;
    const Sequential& sequential = design.sequentials[element];
    int flop = chains.element_flop[element];
    int clear_function = sequential.clear_function >= 0 ? sequential.clear_function : sequential.preset_function;
    int8_t forced = sequential.clear_function >= 0 ? 0 : 1;

    if (!sequential.latch) {
        if (step == 0) {
            if (flop >= 0) return memo = free_node[load_variable[flop]];
            return memo = held_[element] == 2 ? unknown() : constant(held_[element]);
        }
        int clock_before = function_at(element, sequential.clock_function, step - 1);
        int clock_now = function_at(element, sequential.clock_function, step);
        int state_before = state_at(element, step - 1);
        uint8_t before_level = nodes[clock_before].level;
        uint8_t now_level = nodes[clock_now].level;
        bool no_edge = clock_before == clock_now || now_level == 0 || (before_level != 2 && before_level == now_level);
        if (no_edge && clear_function < 0) return memo = state_before;

        // Without an edge only the clear can move the state, which a closed latch node expresses
        Node node{no_edge ? NodeKind::Latch : NodeKind::Flop};
        node.origin = element;
        node.step = step;
        std::vector<int> inputs = no_edge ? std::vector<int>{constant(0), unknown(), state_before}
                                          : std::vector<int>{clock_before, clock_now,
                                                             function_at(element, sequential.data_function, step - 1),
                                                             state_before};
        if (clear_function >= 0) {
            inputs.push_back(function_at(element, clear_function, step));
            node.forced = forced;
        }
        return memo = add(node, inputs);
    }

    // A latch that reaches itself through its own data takes its value from the step before
    state_memo_[step][element] = step == 0 ? (held_[element] == 2 ? unknown() : constant(held_[element]))
                                           : state_at(element, step - 1);
    int state_before = state_memo_[step][element];
    int enable = function_at(element, sequential.clock_function, step);
    if (nodes[enable].level == 0 && clear_function < 0) return state_memo_[step][element] = state_before;
    int data = function_at(element, sequential.data_function, step);
    std::vector<int> inputs = {enable, data, state_before};
    Node node{NodeKind::Latch};
    node.origin = element;
    node.step = step;
    if (clear_function >= 0) {
        inputs.push_back(function_at(element, clear_function, step));
        node.forced = forced;
    }
    int result = add(node, inputs);
    return state_memo_[step][element] = result;
}

void Model::finish() {
    int count = node_count();
    fanout_start.assign(count + 1, 0);
    for (int n = 0; n < count; ++n) {
        const int* in = inputs_of(n);
        for (int i = 0; i < nodes[n].count; ++i) ++fanout_start[in[i] + 1];
    }
    for (int n = 0; n < count; ++n) fanout_start[n + 1] += fanout_start[n];
    fanout.assign(fanout_start[count], 0);
    std::vector<int> fill(fanout_start.begin(), fanout_start.end() - 1);
    for (int n = 0; n < count; ++n) {
        const int* in = inputs_of(n);
        for (int i = 0; i < nodes[n].count; ++i) {
            bool repeated = false;
            for (int j = 0; j < i; ++j) repeated |= in[j] == in[i];
            if (!repeated) fanout[fill[in[i]]++] = n;
        }
    }
    // Repeated inputs leave gaps, closed here
    std::vector<int> packed;
    std::vector<int> start(count + 1, 0);
    for (int n = 0; n < count; ++n) {
        start[n] = static_cast<int>(packed.size());
        for (int i = fanout_start[n]; i < fill[n]; ++i) packed.push_back(fanout[i]);
    }
    start[count] = static_cast<int>(packed.size());
    fanout.swap(packed);
    fanout_start.swap(start);

    // An observation point whose good level can never be known can't detect
    // anything. Each node's possible levels come from every combination of
    // its inputs' possible levels, which over-approximates, so dropping these
    // points is safe.
    std::vector<uint8_t> possible(count, 0);
    for (int n = 0; n < count; ++n) {
        const Node& node = nodes[n];
        if (node.kind == NodeKind::Free) possible[n] = 3;
        else if (node.level != 2) possible[n] = static_cast<uint8_t>(1 << node.level);
        else if (node.kind == NodeKind::Unknown || node.count == 0) possible[n] = 4;
        if (possible[n]) continue;
        const int* in = inputs_of(n);
        std::vector<std::vector<int>> choices(node.count);
        long combinations = 1;
        for (int i = 0; i < node.count; ++i) {
            for (int level = 0; level < 3; ++level) {
                if (possible[in[i]] & (1 << level)) choices[i].push_back(level);
            }
            combinations *= static_cast<long>(choices[i].size());
        }
        Lanes values[16];
        for (long first = 0; first < combinations; first += 64) {
            uint64_t used = 0;
            for (int i = 0; i < node.count; ++i) values[i] = Lanes{0, 0};
            for (long c = first; c < std::min(combinations, first + 64); ++c) {
                uint64_t bit = uint64_t(1) << (c - first);
                used |= bit;
                long rest = c;
                for (int i = 0; i < node.count; ++i) {
                    int level = choices[i][rest % static_cast<long>(choices[i].size())];
                    rest /= static_cast<long>(choices[i].size());
                    if (level == 0) values[i].zero |= bit;
                    else if (level == 1) values[i].one |= bit;
                }
            }
            Lanes result = evaluate_node(*this, n, values);
            if (result.zero & used) possible[n] |= 1;
            if (result.one & used) possible[n] |= 2;
            if (~(result.zero | result.one) & used) possible[n] |= 4;
        }
    }
    std::vector<Observation> kept;
    for (const Observation& observation : observations) {
        if (possible[observation.node] & 3) kept.push_back(observation);
        else ++never_known;
    }
    observations.swap(kept);

    observation_of.assign(count, -1);
    for (size_t o = 0; o < observations.size(); ++o) {
        if (observation_of[observations[o].node] < 0) observation_of[observations[o].node] = static_cast<int>(o);
    }
}

FaultSite Model::site(const Fault& fault) const {
    FaultSite result;
    result.stuck = fault.stuck;
    const PinSite& pin = design.instances[fault.instance].pins[fault.pin];
    if (pin.output) {
        result.forced = net_nodes_[pin.net];
        return result;
    }
    for (size_t i = 0; i < pin.gate_reads.size(); i += 2) {
        for (int node : gate_nodes_[pin.gate_reads[i]]) result.inputs.emplace_back(node, pin.gate_reads[i + 1]);
    }
    for (size_t i = 0; i < pin.sequential_reads.size(); i += 2) {
        for (int node : element_function_nodes_[pin.sequential_reads[i]]) {
            result.inputs.emplace_back(node, pin.sequential_reads[i + 1]);
        }
    }
    return result;
}

std::string Model::pinned_broken(const std::vector<int8_t>& level) const {
    for (size_t v = 0; v < free.size(); ++v) {
        if (pinned[v] == 2 || level[v] == pinned[v]) continue;
        const auto& [chain, position] = chains.flops[free[v].flop];
        return chains.cells[chain][position].instance + " (chain " + std::to_string(chain) + " cell " +
               std::to_string(position) + ") is loaded with " + std::to_string(level[v]) + ", not " +
               std::to_string(pinned[v]);
    }
    return {};
}
