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
            }
            macro_state_.push_back(std::move(state));
        }
        macro_dirty_.assign(design_.macros.size(), 1);
        dirty_macros_.clear();
        for (size_t m = 0; m < design_.macros.size(); ++m) dirty_macros_.push_back(static_cast<int>(m));
        reached_state_ = W::none();
        oscillations_ = 0;
        races_ = 0;
        standin_ = false;
    }

    // Stand-in macros drive X, or 0 for the macro-fed count
    void set_macro_mode(bool standin, bool zero) {
        standin_ = standin;
        standin_zero_ = zero;
        for (size_t m = 0; m < design_.macros.size(); ++m) {
            for (size_t p = 0; p < design_.macros[m].ports.size(); ++p) {
                const auto& nets = design_.macros[m].ports[p].output;
                for (size_t b = 0; b < nets.size(); ++b) {
                    if (nets[b] < FIXED_NETS) continue;
                    V value = standin ? (zero ? V::constant(0) : V::unknown()) : macro_state_[m].output[p][b];
                    write_net(nets[b], value);
                }
            }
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
            for (size_t p = 0; p < macro_state_[m].output.size(); ++p) {
                copy_values(from.macro_state_[m].output[p], macro_state_[m].output[p], source, target);
            }
        }
        reached_state_.set_bit(target, from.reached_state_.bit(source));
        standin_ = from.standin_;
        standin_zero_ = from.standin_zero_;
    }

    // ------------------------------------------------------------------------
    // Propagation at one time point
    // ------------------------------------------------------------------------

    void propagate() {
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
    bool standin_zero_ = false;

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
        for (int m : dirty_macros_) {
            macro_dirty_[m] = 0;
            update_macro(m);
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

    static int lowest_machine(const W& mask) {
        for (int i = 0; i < L; ++i) {
            if (mask.w[i]) return i * 64 + __builtin_ctzll(mask.w[i]);
        }
        return -1;
    }
};
