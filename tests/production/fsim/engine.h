// ============================================================================
// engine.h      Event-driven three-valued simulation of one machine group
// ============================================================================

#pragma once

#include "common.h"
#include "design.h"
#include "logic.h"

#include <algorithm>
#include <string>
#include <vector>

// After this many passes without a stable state, changing state bits turn X
constexpr int OSCILLATION_PASSES = 200;
constexpr int MAXIMUM_PASSES     = 400;
constexpr int MAXIMUM_INPUTS     = 8;
constexpr double TIME_EPSILON    = 1e-6;

// Rules of the macro stand-in. A planted stand-in leaves one out, so that
// the directed macro check can be seen to refuse it.
enum StandinRule : unsigned {
    RULE_SHIFT       = 1,    // every word and output X at an edge with scan_en high
    RULE_ADDRESS     = 2,    // every word X after a possible write to an unknown address
    RULE_DATA        = 4,    // unknown data or mask bits are written as X
    RULE_COLLISION   = 8,    // a word that the other port writes on the same edge reads X
    RULE_BIST_ENABLE = 16    // every word and read X within one cycle of a BIST_EN change
};

// Macro activity of the good machine, for the scan of BIST_EN changes
struct MacroEvent {
    int  macro;
    int  port;
    bool edge;       // false for a change of BIST_EN
    bool enabled;    // memory enable not defined off
    int  select;     // BIST_EN after the event, 2 for X
    int  scan;       // scan_en, 2 for X
};

template <int L>
class Engine {
    template <int>
    friend class Engine;

public:
    using W = Word<L>;
    using V = Value<L>;
    static constexpr int MACHINES = 64 * L;

    explicit Engine(const Design& design) : design_(design) {
        for (const auto& gate : design.gates) {
            if (gate.input_count > MAXIMUM_INPUTS) fail("a gate has more than 8 inputs");
        }
        for (const auto& element : design.sequentials) {
            if (element.input_count > MAXIMUM_INPUTS) fail("a state element has more than 8 inputs");
        }
        net_force_.assign(design.net_count(), -1);
        for (const auto& gate : design.gates) gate_level_.push_back(static_cast<uint8_t>(gate.level));
        if (design.level_count > 255) fail("more than 255 logic levels");
        gate_injection_.assign(design.gates.size(), -1);
        sequential_injection_.assign(design.sequentials.size(), -1);
        level_queue_.resize(design.level_count);
        macro_fanout_start_.assign(design.net_count() + 1, 0);
        std::vector<std::pair<int, int>> pairs;
        for (size_t m = 0; m < design.macros.size(); ++m) {
            for (const auto& port : design.macros[m].ports) {
                for (int net : {port.clock, port.bist_clock, port.bist_select}) pairs.emplace_back(net, static_cast<int>(m));
            }
        }
        std::sort(pairs.begin(), pairs.end());
        pairs.erase(std::unique(pairs.begin(), pairs.end()), pairs.end());
        for (auto [net, macro] : pairs) ++macro_fanout_start_[net + 1];
        for (int i = 0; i < design.net_count(); ++i) macro_fanout_start_[i + 1] += macro_fanout_start_[i];
        for (auto [net, macro] : pairs) macro_fanout_.push_back(macro);
        int scan = design.find_input("scan_en");
        if (scan >= 0) scan_enable_net_ = design.input_nets[scan];
    }

    // ------------------------------------------------------------------------
    // Faults
    // ------------------------------------------------------------------------

    void clear_faults() {
        std::fill(net_force_.begin(), net_force_.end(), -1);
        std::fill(gate_injection_.begin(), gate_injection_.end(), -1);
        std::fill(sequential_injection_.begin(), sequential_injection_.end(), -1);
        forces_.clear();
        injection_lists_.clear();
    }

    void force_net(int net, int machine, int stuck) {
        if (net_force_[net] < 0) {
            net_force_[net] = static_cast<int>(forces_.size());
            forces_.push_back({W::none(), W::none()});
        }
        auto& force = forces_[net_force_[net]];
        (stuck ? force.second : force.first).set_bit(machine, true);
    }

    void inject_gate_pin(int gate, int local, int machine, int stuck) {
        inject(gate_injection_[gate], local, machine, stuck);
    }

    void inject_sequential_pin(int element, int local, int machine, int stuck) {
        inject(sequential_injection_[element], local, machine, stuck);
    }

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    void reset() {
        int nets = design_.net_count();
        net_.assign(nets, V::unknown());
        net_[NET_ZERO] = V::constant(0);
        net_[NET_ONE] = V::constant(1);
        for (int net = 0; net < nets; ++net) {
            if (net_force_[net] >= 0) {
                const auto& force = forces_[net_force_[net]];
                net_[net] = v_force(net_[net], force.first, force.second);
            }
        }
        gate_queued_.assign(design_.gates.size(), 1);
        for (auto& queue : level_queue_) queue.clear();
        for (size_t g = 0; g < design_.gates.size(); ++g) level_queue_[design_.gates[g].level].push_back(static_cast<int>(g));
        state_.assign(design_.sequentials.size(), V::unknown());
        clock_last_.assign(design_.sequentials.size(), V::unknown());
        data_last_.assign(design_.sequentials.size(), V::unknown());
        clear_last_.assign(design_.sequentials.size(), V::unknown());
        sequential_dirty_.assign(design_.sequentials.size(), ROLE_CLOCK | ROLE_DATA | ROLE_CLEAR);
        dirty_sequentials_.clear();
        for (size_t s = 0; s < design_.sequentials.size(); ++s) dirty_sequentials_.push_back(static_cast<int>(s));
        macro_state_.clear();
        for (const auto& macro : design_.macros) {
            MacroState state;
            state.memory.assign(static_cast<size_t>(macro.data_bits) << macro.address_bits, V::unknown());
            for (size_t p = 0; p < macro.ports.size(); ++p) {
                state.output.emplace_back(macro.data_bits, V::unknown());
                state.clock_last.push_back(V::unknown());
                state.select_last.push_back(V::unknown());
            }
            state.listed.assign(size_t(1) << macro.address_bits, 0);
            macro_state_.push_back(std::move(state));
        }
        macro_dirty_.assign(design_.macros.size(), 1);
        dirty_macros_.clear();
        for (size_t m = 0; m < design_.macros.size(); ++m) dirty_macros_.push_back(static_cast<int>(m));
        reached_state_ = W::none();
        oscillations_ = 0;
        races_ = 0;
        standin_ = false;
        time_point_ = 0;
    }

    // Entering the stand-in clears every word and output, so that a pattern
    // never depends on what the kit-like model left in the macros
    void set_macro_mode(bool standin) {
        if (standin && !standin_ && !design_.macros.empty()) {
            if (scan_enable_net_ < 0) fail("the netlist has no scan_en input, which the macro stand-in reads");
            for (size_t m = 0; m < design_.macros.size(); ++m) {
                forget_macro(static_cast<int>(m), W::all(), true);
                const auto& ports = design_.macros[m].ports;
                for (size_t p = 0; p < ports.size(); ++p) macro_state_[m].select_last[p] = net_[ports[p].bist_select];
            }
        }
        standin_ = standin;
        for (size_t m = 0; m < design_.macros.size(); ++m) {
            for (size_t p = 0; p < design_.macros[m].ports.size(); ++p) {
                const auto& nets = design_.macros[m].ports[p].output;
                for (size_t b = 0; b < nets.size(); ++b) {
                    if (nets[b] >= FIXED_NETS) write_net(nets[b], shown(macro_state_[m].output[p][b]));
                }
            }
        }
    }

    // Machines whose stand-in outputs read X or 0 whatever the words hold,
    // for the good run's count of macro-fed strobes
    void override_standin(const W& unknown, const W& zero) {
        override_unknown_ = unknown;
        override_zero_ = zero;
    }

    void skip_standin_rules(unsigned rules) { skipped_rules_ = rules; }

    // Program time of the next time point and the period of its cycle
    void set_time(double now, double period) {
        now_ = now;
        period_ = period;
    }
    double now() const { return now_; }

    void watch_macros(std::vector<MacroEvent>* events) {
        events_ = events;
        watched_clock_.clear();
        watched_select_.clear();
        for (const auto& macro : design_.macros) {
            watched_clock_.emplace_back(macro.ports.size(), V::unknown());
            watched_select_.emplace_back(macro.ports.size(), 2);
        }
    }

    void set_net_level(int net, int level) { write_net(net, level == 2 ? V::unknown() : V::constant(level)); }

    const V& value(int net) const { return net_[net]; }
    W reached_state() const { return reached_state_; }
    long oscillations() const { return oscillations_; }
    long races() const { return races_; }
    const std::vector<std::string>& race_names() const { return race_names_; }

    void check_races(bool enabled) { check_races_ = enabled; }

    // ------------------------------------------------------------------------
    // Moving one machine between groups, at a cycle boundary
    // ------------------------------------------------------------------------

    template <int M>
    void copy_machine(const Engine<M>& from, int source, int target) {
        copy_values(from.net_, net_, source, target);
        copy_values(from.state_, state_, source, target);
        copy_values(from.clock_last_, clock_last_, source, target);
        copy_values(from.data_last_, data_last_, source, target);
        copy_values(from.clear_last_, clear_last_, source, target);
        for (size_t m = 0; m < macro_state_.size(); ++m) {
            copy_values(from.macro_state_[m].memory, macro_state_[m].memory, source, target);
            macro_state_[m].all_unknown.set_bit(target, from.macro_state_[m].all_unknown.bit(source));
            copy_values(from.macro_state_[m].clock_last, macro_state_[m].clock_last, source, target);
            copy_values(from.macro_state_[m].select_last, macro_state_[m].select_last, source, target);
            for (size_t p = 0; p < macro_state_[m].output.size(); ++p) {
                copy_values(from.macro_state_[m].output[p], macro_state_[m].output[p], source, target);
            }
            MacroState& state = macro_state_[m];
            const auto& other = from.macro_state_[m];
            state.poison.set_bit(target, other.poison.bit(source));
            state.poison_until = std::max(state.poison_until, other.poison_until);
            for (int address : other.known_words) list_word(state, address);
        }
        reached_state_.set_bit(target, from.reached_state_.bit(source));
        standin_ = from.standin_;
    }

    // ------------------------------------------------------------------------
    // Propagation at one time point
    // ------------------------------------------------------------------------

    void propagate() {
        ++time_point_;
        for (int pass = 0;; ++pass) {
            if (pass >= MAXIMUM_PASSES) fail("no stable state after " + std::to_string(pass) + " passes");
            settle();
            if (dirty_sequentials_.empty() && dirty_macros_.empty()) return;
            if (!update_state(pass >= OSCILLATION_PASSES)) {
                bool queued = false;
                for (const auto& queue : level_queue_) queued |= !queue.empty();
                if (!queued) return;
            }
        }
    }

private:
    struct Injection {
        int local;
        W   stuck_zero;
        W   stuck_one;
    };

    struct MacroState {
        std::vector<V>              memory;
        W                           all_unknown = W::all();
        std::vector<std::vector<V>> output;
        std::vector<V>              clock_last;

        // Stand-in only: words that may be known in some machine, machines
        // within one cycle of a BIST_EN change, and edges of this time point
        std::vector<int>            known_words;
        std::vector<uint8_t>        listed;
        std::vector<V>              select_last;
        W                           poison = W::none();
        double                      poison_until = -1.0;
        long                        edge_point = -1;
        W                           edge_machines = W::none();
    };

    struct PortAccess {
        W act = W::none();
        W write_maybe = W::none();
        W write_sure = W::none();
        W output_maybe = W::none();
        W read_old = W::none();
        W through = W::none();
        W address_known = W::none();
        W read_hit = W::none();
    };

    struct PendingWrite {
        int net;
        V   value;
    };

    struct MemoryWrite {
        int            port;
        int            address;
        W              machines;
        std::vector<V> data;
    };

    const Design& design_;
    std::vector<V> net_;
    std::vector<int> net_force_;
    std::vector<std::pair<W, W>> forces_;
    std::vector<int> gate_injection_;
    std::vector<int> sequential_injection_;
    std::vector<std::vector<Injection>> injection_lists_;

    std::vector<char> gate_queued_;
    std::vector<uint8_t> gate_level_;
    std::vector<std::vector<int>> level_queue_;
    std::vector<V> state_;
    std::vector<V> clock_last_;
    std::vector<V> data_last_;
    std::vector<V> clear_last_;
    std::vector<uint8_t> sequential_dirty_;
    std::vector<int> dirty_sequentials_;
    std::vector<MacroState> macro_state_;
    std::vector<char> macro_dirty_;
    std::vector<int> dirty_macros_;
    std::vector<int> macro_fanout_start_;
    std::vector<int> macro_fanout_;
    std::vector<PendingWrite> pending_;
    std::vector<MemoryWrite> writes_;
    std::vector<V> address_, data_, mask_;
    std::vector<std::vector<V>> output_;
    bool standin_ = false;
    int scan_enable_net_ = -1;
    W override_unknown_ = W::none();
    W override_zero_ = W::none();
    unsigned skipped_rules_ = 0;
    double now_ = 0.0;
    double period_ = 0.0;
    long time_point_ = 0;
    std::vector<V> port_address_[2], port_data_[2], port_mask_[2];

    std::vector<MacroEvent>* events_ = nullptr;
    std::vector<std::vector<V>> watched_clock_;
    std::vector<std::vector<int>> watched_select_;

    W reached_state_ = W::none();
    long oscillations_ = 0;

    long races_ = 0;
    bool check_races_ = false;
    std::vector<std::string> race_names_;

    template <int M>
    static void copy_values(const std::vector<Value<M>>& from, std::vector<V>& to, int source, int target) {
        int source_word = source >> 6;
        int target_word = target >> 6;
        uint64_t source_mask = uint64_t(1) << (source & 63);
        int shift = (target & 63) - (source & 63);
        uint64_t target_mask = uint64_t(1) << (target & 63);
        for (size_t i = 0; i < from.size(); ++i) {
            uint64_t zero = from[i].zero.w[source_word] & source_mask;
            uint64_t one = from[i].one.w[source_word] & source_mask;
            if (shift > 0) {
                zero <<= shift;
                one <<= shift;
            } else if (shift < 0) {
                zero >>= -shift;
                one >>= -shift;
            }
            to[i].zero.w[target_word] = (to[i].zero.w[target_word] & ~target_mask) | zero;
            to[i].one.w[target_word] = (to[i].one.w[target_word] & ~target_mask) | one;
        }
    }

    void inject(int& slot, int local, int machine, int stuck) {
        if (slot < 0) {
            slot = static_cast<int>(injection_lists_.size());
            injection_lists_.emplace_back();
        }
        auto& list = injection_lists_[slot];
        Injection* entry = nullptr;
        for (auto& candidate : list) {
            if (candidate.local == local) entry = &candidate;
        }
        if (!entry) {
            list.push_back({local, W::none(), W::none()});
            entry = &list.back();
        }
        (stuck ? entry->stuck_one : entry->stuck_zero).set_bit(machine, true);
    }

    // ------------------------------------------------------------------------
    // Nets
    // ------------------------------------------------------------------------

    bool write_net(int net, V value) {
        int force = net_force_[net];
        if (force >= 0) value = v_force(value, forces_[force].first, forces_[force].second);
        if (value == net_[net]) return false;
        net_[net] = value;
        for (int i = design_.gate_fanout_start[net]; i < design_.gate_fanout_start[net + 1]; ++i) {
            int gate = design_.gate_fanout[i];
            if (!gate_queued_[gate]) {
                gate_queued_[gate] = 1;
                level_queue_[gate_level_[gate]].push_back(gate);
            }
        }
        for (int i = design_.sequential_fanout_start[net]; i < design_.sequential_fanout_start[net + 1]; ++i) {
            int element = design_.sequential_fanout[i];
            if (!sequential_dirty_[element]) dirty_sequentials_.push_back(element);
            sequential_dirty_[element] |= design_.sequential_fanout_role[i];
        }
        for (int i = macro_fanout_start_[net]; i < macro_fanout_start_[net + 1]; ++i) {
            int macro = macro_fanout_[i];
            if (!macro_dirty_[macro]) {
                macro_dirty_[macro] = 1;
                dirty_macros_.push_back(macro);
            }
        }
        return true;
    }

    static V run(const Program& program, const V* inputs) {
        V stack[16];
        int top = 0;
        for (int16_t code : program.codes) {
            if (code >= 0) {
                stack[top++] = inputs[code];
                continue;
            }
            switch (code) {
                case OP_ZERO: stack[top++] = V::constant(0); break;
                case OP_ONE: stack[top++] = V::constant(1); break;
                case OP_X: stack[top++] = V::unknown(); break;
                case OP_NOT: stack[top - 1] = v_not(stack[top - 1]); break;
                case OP_AND: stack[top - 2] = v_and(stack[top - 2], stack[top - 1]); --top; break;
                case OP_OR: stack[top - 2] = v_or(stack[top - 2], stack[top - 1]); --top; break;
                case OP_XOR: stack[top - 2] = v_xor(stack[top - 2], stack[top - 1]); --top; break;
                case OP_MUX: stack[top - 3] = v_mux(stack[top - 3], stack[top - 2], stack[top - 1]); top -= 2; break;
                case OP_TRI: stack[top - 2] = v_tristate(stack[top - 2], stack[top - 1]); --top; break;
            }
        }
        return stack[0];
    }

    static V literal(const V& value, uint8_t inverted) { return inverted ? v_not(value) : value; }

    // Inputs come from the nets, or from a copy where a fault sits on a pin
    V evaluate(const Function& function, const int* nets, int count, const V* copy) const {
        auto input = [&](int i) -> const V& { return copy ? copy[i] : net_[nets[i]]; };
        switch (function.kind) {
            case Function::SumOfProducts: {
                W one = W::none();
                W zero = W::all();
                int l = 0;
                for (int g = 0; g < function.group_count; ++g) {
                    W group_one = W::all();
                    W group_zero = W::none();
                    for (; l < function.group_end[g]; ++l) {
                        const V& value = input(function.input[l]);
                        if (function.inverted[l]) {
                            group_one = group_one & value.zero;
                            group_zero = group_zero | value.one;
                        } else {
                            group_one = group_one & value.one;
                            group_zero = group_zero | value.zero;
                        }
                    }
                    one = one | group_one;
                    zero = zero & group_zero;
                }
                return {zero, one};
            }
            case Function::ProductOfSums: {
                W one = W::all();
                W zero = W::none();
                int l = 0;
                for (int g = 0; g < function.group_count; ++g) {
                    W group_one = W::none();
                    W group_zero = W::all();
                    for (; l < function.group_end[g]; ++l) {
                        const V& value = input(function.input[l]);
                        if (function.inverted[l]) {
                            group_one = group_one | value.zero;
                            group_zero = group_zero & value.one;
                        } else {
                            group_one = group_one | value.one;
                            group_zero = group_zero & value.zero;
                        }
                    }
                    one = one & group_one;
                    zero = zero | group_zero;
                }
                return {zero, one};
            }
            case Function::Xor: {
                V result = literal(input(function.input[0]), function.inverted[0]);
                for (int l = 1; l < function.literal_count; ++l) {
                    result = v_xor(result, literal(input(function.input[l]), function.inverted[l]));
                }
                return result;
            }
            case Function::Mux:
                return v_mux(literal(input(function.input[0]), function.inverted[0]),
                             literal(input(function.input[1]), function.inverted[1]),
                             literal(input(function.input[2]), function.inverted[2]));
            case Function::Generic:
            default: {
                V inputs[MAXIMUM_INPUTS];
                for (int i = 0; i < count; ++i) inputs[i] = input(i);
                return run(design_.programs[function.program], inputs);
            }
        }
    }

    // Null where no fault sits on the element's pins
    const V* faulted_inputs(const int* nets, int count, int injection, V* copy) const {
        if (injection < 0) return nullptr;
        for (int i = 0; i < count; ++i) copy[i] = net_[nets[i]];
        for (const auto& entry : injection_lists_[injection]) {
            copy[entry.local] = v_force(copy[entry.local], entry.stuck_zero, entry.stuck_one);
        }
        return copy;
    }

    // Gate records a few places ahead, and their nets a little nearer, load
    // while the current gate is evaluated
    void prefetch_gate(const std::vector<int>& queue, size_t i) const {
        constexpr size_t RECORD_AHEAD = 8;
        constexpr size_t NETS_AHEAD = 4;
        if (i + RECORD_AHEAD < queue.size()) {
            const Gate& gate = design_.gates[queue[i + RECORD_AHEAD]];
            __builtin_prefetch(&gate);
            __builtin_prefetch(&design_.gate_inputs[gate.first_input]);
        }
        if (i + NETS_AHEAD < queue.size()) {
            const Gate& gate = design_.gates[queue[i + NETS_AHEAD]];
            const int* nets = &design_.gate_inputs[gate.first_input];
            for (int k = 0; k < gate.input_count; ++k) __builtin_prefetch(&net_[nets[k]]);
            __builtin_prefetch(&net_[gate.output]);
        }
    }

    void prefetch_sequential(size_t i) const {
        constexpr size_t AHEAD = 4;
        if (i + AHEAD >= dirty_sequentials_.size()) return;
        int s = dirty_sequentials_[i + AHEAD];
        const Sequential& element = design_.sequentials[s];
        const int* nets = &design_.sequential_inputs[element.first_input];
        for (int k = 0; k < element.input_count; ++k) __builtin_prefetch(&net_[nets[k]]);
        __builtin_prefetch(&state_[s]);
        __builtin_prefetch(&clock_last_[s]);
        __builtin_prefetch(&data_last_[s]);
    }

    void settle() {
        for (size_t level = 0; level < level_queue_.size(); ++level) {
            auto& queue = level_queue_[level];
            for (size_t i = 0; i < queue.size(); ++i) {
                prefetch_gate(queue, i);
                int g = queue[i];
                gate_queued_[g] = 0;
                const Gate& gate = design_.gates[g];
                const int* nets = &design_.gate_inputs[gate.first_input];
                V copy[MAXIMUM_INPUTS];
                const V* faulted = faulted_inputs(nets, gate.input_count, gate_injection_[g], copy);
                write_net(gate.output, evaluate(design_.functions[gate.function], nets, gate.input_count, faulted));
            }
            queue.clear();
        }
    }

    // ------------------------------------------------------------------------
    // Flops, latches and macros
    // ------------------------------------------------------------------------

    // Every element reads the nets as they stand before any state changes
    bool update_state(bool damp) {
        pending_.clear();
        for (size_t d = 0; d < dirty_sequentials_.size(); ++d) {
            prefetch_sequential(d);
            int s = dirty_sequentials_[d];
            uint8_t roles = sequential_dirty_[s];
            sequential_dirty_[s] = 0;
            const Sequential& element = design_.sequentials[s];
            const int* nets = &design_.sequential_inputs[element.first_input];
            int count = element.input_count;
            V copy[MAXIMUM_INPUTS];
            const V* faulted = faulted_inputs(nets, count, sequential_injection_[s], copy);
            if (element.latch) roles = ROLE_CLOCK | ROLE_DATA | ROLE_CLEAR;

            // Data alone moves nothing until the next edge
            if (!element.latch && roles == ROLE_DATA) {
                data_last_[s] = evaluate(design_.functions[element.data_function], nets, count, faulted);
                continue;
            }
            const V& state = state_[s];
            V next = state;
            if (roles & ROLE_CLEAR) {
                if (element.clear_function >= 0) {
                    clear_last_[s] = evaluate(design_.functions[element.clear_function], nets, count, faulted);
                } else if (element.preset_function >= 0) {
                    clear_last_[s] = evaluate(design_.functions[element.preset_function], nets, count, faulted);
                } else {
                    clear_last_[s] = V::constant(0);
                }
            }
            if (element.latch) {
                V enable = evaluate(design_.functions[element.clock_function], nets, count, faulted);
                V data = evaluate(design_.functions[element.data_function], nets, count, faulted);
                next = v_select(enable.one, data, next);
                next = v_select(enable.unknown_mask(), v_merge(state, data), next);
            } else if (roles & ROLE_CLOCK) {
                V clock = evaluate(design_.functions[element.clock_function], nets, count, faulted);
                const V& last = clock_last_[s];
                W rise = last.zero & clock.one;
                W same = (last.zero & clock.zero) | (last.one & clock.one) | (last.unknown_mask() & clock.unknown_mask());
                W uncertain = and_not(and_not(~same, clock.zero), rise);
                const V& before = data_last_[s];
                next = v_select(rise, before, next);
                next = v_select(uncertain, v_merge(state, before), next);
                clock_last_[s] = clock;
                if (roles & ROLE_DATA) {
                    V data = evaluate(design_.functions[element.data_function], nets, count, faulted);
                    if (check_races_ && (rise.w[0] & 1) && data.level(0) != before.level(0)) note_race(element);
                    data_last_[s] = data;
                }
            } else if (roles & ROLE_DATA) {
                data_last_[s] = evaluate(design_.functions[element.data_function], nets, count, faulted);
            }
            const V& clear = clear_last_[s];
            int forced = element.clear_function >= 0 ? 0 : 1;
            if (element.clear_function >= 0 || element.preset_function >= 0) {
                next = v_select(clear.one, V::constant(forced), next);
                next = v_select(clear.unknown_mask(), v_merge(next, V::constant(forced)), next);
            }
            if (next != state) {
                if (damp) {
                    next = v_merge(next, state);
                    ++oscillations_;
                }
                pending_.push_back({static_cast<int>(s), next});
            }
        }
        dirty_sequentials_.clear();

        size_t state_writes = pending_.size();
        if (events_) {
            for (int m : dirty_macros_) watch_macro(m);
        }
        for (int m : dirty_macros_) {
            macro_dirty_[m] = 0;
            if (standin_) update_standin(m);
            else update_macro(m);
        }
        dirty_macros_.clear();

        bool changed = false;
        for (size_t i = 0; i < pending_.size(); ++i) {
            if (i < state_writes) {
                int s = pending_[i].net;
                const Sequential& element = design_.sequentials[s];
                const V& next = pending_[i].value;
                state_[s] = next;
                reached_state_ = reached_state_ | v_differs_from_good(next);
                if (element.output_net >= 0) changed |= write_net(element.output_net, next);
                if (element.state_net >= 0) changed |= write_net(element.state_net, next);
                if (element.inverted_output_net >= 0) changed |= write_net(element.inverted_output_net, v_not(next));
                if (element.inverse_net >= 0) changed |= write_net(element.inverse_net, v_not(next));
            } else {
                changed |= write_net(pending_[i].net, pending_[i].value);
            }
        }
        return changed;
    }

    void note_race(const Sequential& element) {
        ++races_;
        if (race_names_.size() < 20) race_names_.push_back(design_.instances[element.instance].name);
    }

    static W edge_of(const V& last, const V& clock, W& uncertain) {
        W rise = last.zero & clock.one;
        W same = (last.zero & clock.zero) | (last.one & clock.one) | (last.unknown_mask() & clock.unknown_mask());
        uncertain = and_not(and_not(~same, clock.zero), rise);
        return rise;
    }

    void update_macro(int m) {
        const Macro& macro = design_.macros[m];
        MacroState& state = macro_state_[m];
        int bits = macro.data_bits;
        W spoiled = W::none();
        W active_ports[2];
        W rise_ports[2];
        bool any_active = false;
        for (size_t p = 0; p < macro.ports.size(); ++p) {
            const MacroPort& port = macro.ports[p];
            const V& select = net_[port.bist_select];
            V clock = v_mux(net_[port.clock], net_[port.bist_clock], select);
            W uncertain;
            rise_ports[p] = edge_of(state.clock_last[p], clock, uncertain);
            state.clock_last[p] = clock;
            active_ports[p] = rise_ports[p] | uncertain;
            any_active |= active_ports[p].any();
        }
        if (!any_active) return;

        writes_.clear();
        std::vector<MemoryWrite>& writes = writes_;
        output_ = state.output;
        std::vector<std::vector<V>>& output = output_;

        for (size_t p = 0; p < macro.ports.size(); ++p) {
            const MacroPort& port = macro.ports[p];
            const V& select = net_[port.bist_select];
            W rise = rise_ports[p];
            W active = active_ports[p];
            if (!active.any()) continue;

            V enable = v_mux(net_[port.enable], net_[port.bist_enable], select);
            V write = v_mux(net_[port.write], net_[port.bist_write], select);
            V read = v_mux(net_[port.read], net_[port.bist_read], select);
            std::vector<V>& address = address_;
            address.resize(macro.address_bits);
            W address_known = W::all();
            for (int i = 0; i < macro.address_bits; ++i) {
                address[i] = v_mux(net_[port.address[i]], net_[port.bist_address[i]], select);
                address_known = address_known & address[i].known();
            }

            W write_sure = rise & enable.one & write.one;
            W write_maybe = and_not(and_not(active, enable.zero), write.zero);
            W output_maybe = and_not(and_not(active, enable.zero), read.zero);
            W read_old = rise & enable.one & read.one & write.zero & address_known;
            W write_good = write_sure & address_known;
            W write_through = write_good & read.one;
            spoiled = spoiled | and_not(write_maybe, write_good);
            W output_unknown = and_not(output_maybe, read_old | write_through);

            std::vector<V>& data = data_;
            std::vector<V>& mask = mask_;
            if (write_good.any()) {
                data.resize(bits);
                mask.resize(bits);
                for (int b = 0; b < bits; ++b) {
                    data[b] = v_mux(net_[port.data[b]], net_[port.bist_data[b]], select);
                    mask[b] = v_mux(net_[port.mask[b]], net_[port.bist_mask[b]], select);
                }
            }

            // One pass per distinct address among the machines
            W remaining = write_good | read_old;
            while (remaining.any()) {
                int machine = lowest_machine(remaining);
                int location = 0;
                W same = remaining;
                for (int i = 0; i < macro.address_bits; ++i) {
                    bool high = address[i].one.bit(machine);
                    location |= static_cast<int>(high) << i;
                    same = same & (high ? address[i].one : address[i].zero);
                }
                remaining = and_not(remaining, same);
                const V* word = &state.memory[static_cast<size_t>(location) * bits];
                W reading = same & read_old;
                if (reading.any()) {
                    for (int b = 0; b < bits; ++b) output[p][b] = v_select(reading, word[b], output[p][b]);
                }
                W writing = same & write_good;
                if (writing.any()) {
                    MemoryWrite entry{static_cast<int>(p), location, writing, std::vector<V>(bits)};
                    for (int b = 0; b < bits; ++b) {
                        entry.data[b] = v_or(v_and(word[b], v_not(mask[b])), v_and(data[b], mask[b]));
                    }
                    W through = writing & write_through;
                    if (through.any()) {
                        for (int b = 0; b < bits; ++b) output[p][b] = v_select(through, entry.data[b], output[p][b]);
                    }
                    writes.push_back(std::move(entry));
                }
            }
            if (output_unknown.any()) {
                for (int b = 0; b < bits; ++b) output[p][b] = v_select(output_unknown, V::unknown(), output[p][b]);
            }
        }

        // Both ports writing one word on the same edge leave X where they differ
        for (size_t i = 0; i < writes.size(); ++i) {
            const MemoryWrite& entry = writes[i];
            V* word = &state.memory[static_cast<size_t>(entry.address) * bits];
            std::vector<V> value = entry.data;
            for (size_t j = 0; j < i; ++j) {
                if (writes[j].address != entry.address || writes[j].port == entry.port) continue;
                W overlap = writes[j].machines & entry.machines;
                if (!overlap.any()) continue;
                for (int b = 0; b < bits; ++b) {
                    value[b] = v_select(overlap, v_merge(writes[j].data[b], value[b]), value[b]);
                }
            }
            for (int b = 0; b < bits; ++b) word[b] = v_select(entry.machines, value[b], word[b]);
        }
        // Machines whose whole memory is X already need no second sweep
        for (const auto& entry : writes) state.all_unknown = and_not(state.all_unknown, entry.machines);
        W sweep = and_not(spoiled, state.all_unknown);
        if (sweep.any()) {
            for (auto& cell : state.memory) cell = v_select(sweep, V::unknown(), cell);
            state.all_unknown = state.all_unknown | sweep;
        }

        for (size_t p = 0; p < macro.ports.size(); ++p) {
            for (int b = 0; b < bits; ++b) {
                if (output[p][b] == state.output[p][b]) continue;
                state.output[p][b] = output[p][b];
                int net = macro.ports[p].output[b];
                if (!standin_ && net >= FIXED_NETS) pending_.push_back({net, output[p][b]});
            }
        }
    }

    // ------------------------------------------------------------------------
    // Stand-in that keeps written words
    // ------------------------------------------------------------------------

    V shown(const V& value) const {
        if (!standin_) return value;
        V result = value;
        if (override_unknown_.any()) result = v_select(override_unknown_, V::unknown(), result);
        if (override_zero_.any()) result = v_select(override_zero_, V::constant(0), result);
        return result;
    }

    void list_word(MacroState& state, int address) {
        if (state.listed[address]) return;
        state.listed[address] = 1;
        state.known_words.push_back(address);
    }

    // Sets every word of the machines to X, and their outputs too when asked.
    // Only listed words can be known, except after the kit-like model ran.
    void forget_macro(int m, const W& machines, bool everything) {
        const Macro& macro = design_.macros[m];
        MacroState& state = macro_state_[m];
        const int bits = macro.data_bits;
        W sweep = everything ? machines : and_not(machines, state.all_unknown);
        if (sweep.any()) {
            if (everything) {
                for (auto& cell : state.memory) cell = v_select(sweep, V::unknown(), cell);
            } else {
                for (int address : state.known_words) {
                    V* word = &state.memory[static_cast<size_t>(address) * bits];
                    for (int b = 0; b < bits; ++b) word[b] = v_select(sweep, V::unknown(), word[b]);
                }
            }
            state.all_unknown = state.all_unknown | sweep;
        }
        if (state.all_unknown == W::all()) {
            for (int address : state.known_words) state.listed[address] = 0;
            state.known_words.clear();
        }
        if (everything) {
            for (auto& output : state.output) {
                for (auto& bit : output) bit = v_select(machines, V::unknown(), bit);
            }
            state.poison = and_not(state.poison, machines);
        }
    }

    // A bit is written where the mask is a defined 1 on a sure write with
    // defined data, kept where the mask is a defined 0, and X elsewhere
    V written(const V& old, const V& data, const V& mask, const W& sure) const {
        W keep = mask.zero;
        if (skipped_rules_ & RULE_DATA) keep = keep | (sure & (mask.unknown_mask() | (mask.one & data.unknown_mask())));
        return {(sure & mask.one & data.zero) | (keep & old.zero), (sure & mask.one & data.one) | (keep & old.one)};
    }

    void update_standin(int m) {
        const Macro& macro = design_.macros[m];
        MacroState& state = macro_state_[m];
        const int bits = macro.data_bits;
        const int ports = static_cast<int>(macro.ports.size());
        const int address_bits = macro.address_bits;

        // Edges and BIST_EN changes; BIST_EN at X counts as a change
        W rise[2], active[2];
        V select[2];
        W edge = W::none();
        W changed = W::none();
        for (int p = 0; p < ports; ++p) {
            const MacroPort& port = macro.ports[p];
            select[p] = net_[port.bist_select];
            const V& last = state.select_last[p];
            changed = changed | ~((last.zero & select[p].zero) | (last.one & select[p].one));
            state.select_last[p] = select[p];
            V clock = v_mux(net_[port.clock], net_[port.bist_clock], select[p]);
            W uncertain;
            rise[p] = edge_of(state.clock_last[p], clock, uncertain);
            state.clock_last[p] = clock;
            active[p] = rise[p] | uncertain;
            edge = edge | active[p];
        }
        if (skipped_rules_ & RULE_BIST_ENABLE) changed = W::none();
        if (!edge.any() && !changed.any()) return;

        // Machines that lose every word and output
        W flush = changed;
        if (edge.any()) {
            if (!(skipped_rules_ & RULE_SHIFT)) flush = flush | and_not(edge, net_[scan_enable_net_].zero);
            if (state.poison.any()) {
                if (now_ <= state.poison_until + TIME_EPSILON) flush = flush | (edge & state.poison);
                else state.poison = W::none();
            }
            // A second edge at one time point comes a pass late, where the
            // collision rules can't see the first one
            if (state.edge_point == time_point_) flush = flush | (edge & state.edge_machines);
            else state.edge_machines = W::none();
            state.edge_point = time_point_;
            state.edge_machines = state.edge_machines | edge;
        }
        if (changed.any()) {
            if (now_ > state.poison_until + TIME_EPSILON) state.poison = W::none();
            state.poison = state.poison | changed;
            state.poison_until = now_ + period_;
        }

        // Controls of each port
        W live = and_not(edge, flush);
        PortAccess access[2];
        for (int p = 0; p < ports && live.any(); ++p) {
            PortAccess& a = access[p];
            a.act = active[p] & live;
            if (!a.act.any()) continue;
            const MacroPort& port = macro.ports[p];
            const V& s = select[p];
            W rising = rise[p] & live;
            V enable = v_mux(net_[port.enable], net_[port.bist_enable], s);
            V write = v_mux(net_[port.write], net_[port.bist_write], s);
            V read = v_mux(net_[port.read], net_[port.bist_read], s);
            std::vector<V>& address = port_address_[p];
            address.resize(address_bits);
            a.address_known = W::all();
            for (int i = 0; i < address_bits; ++i) {
                address[i] = v_mux(net_[port.address[i]], net_[port.bist_address[i]], s);
                a.address_known = a.address_known & address[i].known();
            }
            a.write_maybe = and_not(and_not(a.act, enable.zero), write.zero);
            a.write_sure = rising & enable.one & write.one;
            a.output_maybe = and_not(and_not(a.act, enable.zero), read.zero);
            W read_sure = rising & enable.one & read.one & a.address_known;
            a.read_old = read_sure & write.zero;
            a.through = read_sure & a.write_sure;
            if (a.write_maybe.any()) {
                port_data_[p].resize(bits);
                port_mask_[p].resize(bits);
                for (int b = 0; b < bits; ++b) {
                    port_data_[p][b] = v_mux(net_[port.data[b]], net_[port.bist_data[b]], s);
                    port_mask_[p][b] = v_mux(net_[port.mask[b]], net_[port.bist_mask[b]], s);
                }
            }
        }

        // Same word on both ports, for every value the unknown bits may take
        W write_hit = W::none();
        if (ports == 2 && live.any() && !(skipped_rules_ & RULE_COLLISION)) {
            W same = live;
            for (int i = 0; i < address_bits; ++i) {
                const V& a = port_address_[0][i];
                const V& b = port_address_[1][i];
                same = and_not(same, (a.one & b.zero) | (a.zero & b.one));
            }
            access[0].read_hit = access[0].output_maybe & access[1].write_maybe & same;
            access[1].read_hit = access[1].output_maybe & access[0].write_maybe & same;
            write_hit = access[0].write_maybe & access[1].write_maybe & same;
        }

        // Reads see the words before this edge's writes
        output_ = state.output;
        std::vector<std::vector<V>>& output = output_;
        for (int p = 0; p < ports; ++p) {
            const PortAccess& a = access[p];
            if (!a.act.any()) continue;
            const std::vector<V>& address = port_address_[p];
            W reading = a.read_old | a.through;
            W remaining = reading;
            while (remaining.any()) {
                W same;
                int location = first_address(remaining, address, address_bits, same);
                remaining = and_not(remaining, same);
                const V* word = &state.memory[static_cast<size_t>(location) * bits];
                W old = same & a.read_old;
                W through = same & a.through;
                for (int b = 0; b < bits; ++b) {
                    if (old.any()) output[p][b] = v_select(old, word[b], output[p][b]);
                    if (through.any()) {
                        V value = written(word[b], port_data_[p][b], port_mask_[p][b], a.write_sure);
                        output[p][b] = v_select(through, value, output[p][b]);
                    }
                }
            }
            W unknown = and_not(a.output_maybe, reading) | a.read_hit;
            if (unknown.any()) {
                for (int b = 0; b < bits; ++b) output[p][b] = v_select(unknown, V::unknown(), output[p][b]);
            }
        }

        // Writes to defined addresses, then the words that both ports wrote
        W spoiled = W::none();
        for (int p = 0; p < ports; ++p) {
            const PortAccess& a = access[p];
            if (!a.write_maybe.any()) continue;
            if (!(skipped_rules_ & RULE_ADDRESS)) spoiled = spoiled | and_not(a.write_maybe, a.address_known);
            W remaining = a.write_maybe & a.address_known;
            state.all_unknown = and_not(state.all_unknown, remaining);
            while (remaining.any()) {
                W same;
                int location = first_address(remaining, port_address_[p], address_bits, same);
                remaining = and_not(remaining, same);
                list_word(state, location);
                V* word = &state.memory[static_cast<size_t>(location) * bits];
                for (int b = 0; b < bits; ++b) {
                    word[b] = v_select(same, written(word[b], port_data_[p][b], port_mask_[p][b], a.write_sure), word[b]);
                }
            }
        }
        if (write_hit.any()) {
            for (int p = 0; p < ports; ++p) {
                W remaining = write_hit & access[p].address_known;
                while (remaining.any()) {
                    W same;
                    int location = first_address(remaining, port_address_[p], address_bits, same);
                    remaining = and_not(remaining, same);
                    V* word = &state.memory[static_cast<size_t>(location) * bits];
                    for (int b = 0; b < bits; ++b) word[b] = v_select(same, V::unknown(), word[b]);
                }
            }
        }
        if (spoiled.any()) forget_macro(m, spoiled, false);
        if (flush.any()) {
            forget_macro(m, flush, false);
            for (int p = 0; p < ports; ++p) {
                for (int b = 0; b < bits; ++b) output[p][b] = v_select(flush, V::unknown(), output[p][b]);
            }
        }

        for (int p = 0; p < ports; ++p) {
            for (int b = 0; b < bits; ++b) {
                if (output[p][b] == state.output[p][b]) continue;
                state.output[p][b] = output[p][b];
                int net = macro.ports[p].output[b];
                if (net >= FIXED_NETS) pending_.push_back({net, shown(output[p][b])});
            }
        }
    }

    // Word address of the lowest machine in the set, and the machines of the
    // set that share it
    static int first_address(const W& machines, const std::vector<V>& address, int address_bits, W& same) {
        int machine = lowest_machine(machines);
        int location = 0;
        same = machines;
        for (int i = 0; i < address_bits; ++i) {
            bool high = address[i].one.bit(machine);
            location |= static_cast<int>(high) << i;
            same = same & (high ? address[i].one : address[i].zero);
        }
        return location;
    }

    // Good-machine edges and BIST_EN changes, read before any state moves
    void watch_macro(int m) {
        const Macro& macro = design_.macros[m];
        int scan = scan_enable_net_ >= 0 ? net_[scan_enable_net_].level(0) : 2;
        for (size_t p = 0; p < macro.ports.size(); ++p) {
            const MacroPort& port = macro.ports[p];
            const V& select = net_[port.bist_select];
            int level = select.level(0);
            if (level != watched_select_[m][p]) {
                watched_select_[m][p] = level;
                events_->push_back({m, static_cast<int>(p), false, false, level, scan});
            }
            V clock = v_mux(net_[port.clock], net_[port.bist_clock], select);
            W uncertain;
            W rise = edge_of(watched_clock_[m][p], clock, uncertain);
            watched_clock_[m][p] = clock;
            if (!((rise | uncertain).w[0] & 1)) continue;
            bool enabled = v_mux(net_[port.enable], net_[port.bist_enable], select).level(0) != 0;
            events_->push_back({m, static_cast<int>(p), true, enabled, level, scan});
        }
    }

    static int lowest_machine(const W& mask) {
        for (int i = 0; i < L; ++i) {
            if (mask.w[i]) return i * 64 + __builtin_ctzll(mask.w[i]);
        }
        return -1;
    }
};
