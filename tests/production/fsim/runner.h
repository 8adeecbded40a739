// ============================================================================
// runner.h      Applies a tester program to an engine
// ============================================================================

#pragma once

#include "engine.h"
#include "program.h"

#include <string>
#include <vector>

// The supervisor releases por_n this long after the program starts
constexpr double POWER_ON_DELAY_NS = 200.0;

struct StrobeContext {
    int  cycle_index;     // index into the program's cycle list
    long tester_cycle;    // with repeats counted
    int  segment;
};

// Maps program signals to design ports; fails on any difference
struct PortMap {
    std::vector<int> input_nets;
    std::vector<int> output_nets;

    PortMap(const Design& design, const TesterProgram& program) {
        for (const auto& name : program.inputs) {
            int index = design.find_input(name);
            if (index < 0) fail(program.path + ": " + name + " is not an input of the netlist");
            input_nets.push_back(design.input_nets[index]);
        }
        for (const auto& name : program.outputs) {
            int index = design.find_output(name);
            if (index < 0) fail(program.path + ": " + name + " is not an output of the netlist");
            output_nets.push_back(design.output_nets[index]);
        }
        for (const auto& name : design.input_names) {
            if (std::find(program.inputs.begin(), program.inputs.end(), name) == program.inputs.end()) {
                fail(program.path + ": netlist input " + name + " is not in the signals");
            }
        }
        for (const auto& name : design.output_names) {
            if (std::find(program.outputs.begin(), program.outputs.end(), name) == program.outputs.end()) {
                fail(program.path + ": netlist output " + name + " is not in the signals");
            }
        }
    }
};

struct RunOptions {
    bool standin_zero = false;
    int  last_segment = -1;    // stop after this segment, -1 for all
};

// Strobe(context) is called at each strobe; Continue() before each cycle
template <int L, typename Strobe, typename Continue>
void run_program(Engine<L>& engine, const Design& design, const TesterProgram& program, const PortMap& ports,
                 const RunOptions& options, Strobe&& strobe, Continue&& keep_going) {
    engine.reset();
    double cycle_start = 0.0;
    bool powered = false;
    engine.set_net_level(design.power_on_net, 0);
    int segment = -1;
    long tester_cycle = 0;

    for (size_t c = 0; c < program.cycles.size(); ++c) {
        const Cycle& cycle = program.cycles[c];
        if (options.last_segment >= 0 && cycle.segment > options.last_segment) break;
        if (cycle.segment != segment) {
            segment = cycle.segment;
            engine.set_macro_mode(program.segments[segment].standin, options.standin_zero);
        }
        const TimingSet& timing = program.timings[cycle.timing];
        const char* drives = program.drives(cycle);
        for (int repeat = 0; repeat < cycle.repeat; ++repeat, ++tester_cycle) {
            if (!keep_going()) return;
            try {
                double power_on_at = powered ? -1.0 : std::max(0.0, POWER_ON_DELAY_NS - cycle_start);
                for (const TimePoint& point : timing.points) {
                    if (power_on_at >= 0 && power_on_at < point.time - 1e-9) {
                        engine.set_net_level(design.power_on_net, 1);
                        engine.propagate();
                        powered = true;
                        power_on_at = -1.0;
                    }
                    if (power_on_at >= 0 && power_on_at <= point.time + 1e-9) {
                        engine.set_net_level(design.power_on_net, 1);
                        powered = true;
                        power_on_at = -1.0;
                    }
                    for (const InputAction& action : point.actions) {
                        int level = action.kind == InputAction::Low ? 0
                                    : action.kind == InputAction::PulseHigh ? (drives[action.input] == '1')
                                                                           : drives[action.input] - '0';
                        engine.set_net_level(ports.input_nets[action.input], level);
                    }
                    engine.propagate();
                    if (point.strobe) strobe(StrobeContext{static_cast<int>(c), tester_cycle, cycle.segment});
                }
                if (power_on_at >= 0 && power_on_at < timing.period) {
                    engine.set_net_level(design.power_on_net, 1);
                    engine.propagate();
                    powered = true;
                }
            } catch (const Failure& failure) {
                fail(program.path + ":" + std::to_string(cycle.line + 1) + ": " + failure.what());
            }
            cycle_start += timing.period;
        }
    }
}
