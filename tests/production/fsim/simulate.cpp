// ============================================================================
// simulate.cpp      Good-machine and fault simulation runs
// ============================================================================

#include "simulate.h"

#include "runner.h"

#include <atomic>
#include <cstdlib>
#include <cstdio>
#include <mutex>
#include <thread>

// ----------------------------------------------------------------------------
// Good machine
// ----------------------------------------------------------------------------

GoodRun run_good(const Design& design, TesterProgram& program, bool count_macro_fed) {
    Stopwatch clock;
    GoodRun result;
    result.segments.resize(program.segments.size());
    PortMap ports(design, program);
    const std::string original = program.expect_text;
    size_t outputs = program.outputs.size();

    Engine<1> engine(design);
    engine.check_races(true);
    RunOptions options;
    auto strobe = [&](const StrobeContext& context) {
        const Cycle& cycle = program.cycles[context.cycle_index];
        char* expects = program.expects(cycle);
        SegmentCount& count = result.segments[context.segment];
        for (size_t k = 0; k < outputs; ++k) {
            int level = engine.value(ports.output_nets[k]).level(0);
            char expected = original[cycle.expects + k];
            if (expected == 'S') {
                ++count.strobed;
                expects[k] = level == 0 ? 'L' : level == 1 ? 'H' : 'X';
                if (level == 2) ++count.masked;
                else ++count.compared;
            } else if (expected == 'L' || expected == 'H') {
                ++count.compared;
                if (level != (expected == 'H')) {
                    result.mismatches.push_back(program.path + ":" + std::to_string(cycle.line + 1) + ": " +
                                                program.outputs[k] + " expected " + expected + ", good machine gives " +
                                                (level == 2 ? "X" : std::to_string(level)));
                }
            }
        }
    };
    run_program(engine, design, program, ports, options, strobe, [] { return true; });
    if (getenv("FSIM_COUNTS")) {
        std::fprintf(stderr, "fsim: %ld gate evaluations, %ld state evaluations, %ld passes\n",
                     engine.gate_evaluations_, engine.state_evaluations_, engine.passes_);
    }
    result.races = engine.races();
    result.race_names = engine.race_names();
    result.oscillations = engine.oscillations();
    result.tester_cycles = program.tester_cycles();

    if (count_macro_fed) {
        Engine<1> zero_engine(design);
        RunOptions zero_options;
        zero_options.standin_zero = true;
        auto zero_strobe = [&](const StrobeContext& context) {
            const Cycle& cycle = program.cycles[context.cycle_index];
            const char* expects = program.expects(cycle);
            for (size_t k = 0; k < outputs; ++k) {
                if (original[cycle.expects + k] != 'S' || expects[k] != 'X') continue;
                if (zero_engine.value(ports.output_nets[k]).level(0) != 2) ++result.segments[context.segment].macro_fed;
            }
        };
        run_program(zero_engine, design, program, ports, zero_options, zero_strobe, [] { return true; });
    }
    result.seconds = clock.seconds();
    return result;
}

// ----------------------------------------------------------------------------
// Fault groups
// ----------------------------------------------------------------------------

namespace {

struct Context {
    const Design&             design;
    const TesterProgram&      program;
    const PortMap&            ports;
    const std::vector<Fault>& faults;
    std::vector<char>         counted_segment;
    int                       last_segment;
};

template <int L>
void place_fault(Engine<L>& engine, int machine, const Fault& fault, const Design& design) {
    const PinSite& site = design.instances[fault.instance].pins[fault.pin];
    if (site.output) {
        engine.force_net(site.net, machine, fault.stuck);
        return;
    }
    for (size_t i = 0; i < site.gate_reads.size(); i += 2) {
        engine.inject_gate_pin(site.gate_reads[i], site.gate_reads[i + 1], machine, fault.stuck);
    }
    for (size_t i = 0; i < site.sequential_reads.size(); i += 2) {
        engine.inject_sequential_pin(site.sequential_reads[i], site.sequential_reads[i + 1], machine, fault.stuck);
    }
}

// Runs faults [first, first + count) in machines 1 and up
template <int L>
long simulate_group(Engine<L>& engine, const Context& context, int first, int count,
                    std::vector<FaultResult>& results) {
    using W = Word<L>;
    engine.clear_faults();
    for (int i = 0; i < count; ++i) place_fault(engine, i + 1, context.faults[first + i], context.design);
    W live = W::none();
    for (int i = 0; i < count; ++i) live.set_bit(i + 1, true);
    W masked_difference = W::none();
    size_t outputs = context.program.outputs.size();
    long cycles = 0;

    auto strobe = [&](const StrobeContext& strobe_context) {
        const Cycle& cycle = context.program.cycles[strobe_context.cycle_index];
        const char* expects = context.program.expects(cycle);
        bool counted = context.counted_segment[strobe_context.segment];
        W detected = W::none();
        for (size_t k = 0; k < outputs; ++k) {
            const Value<L>& value = engine.value(context.ports.output_nets[k]);
            char expected = expects[k];
            if (expected == 'L') {
                if (counted) detected = detected | value.one;
            } else if (expected == 'H') {
                if (counted) detected = detected | value.zero;
            } else {
                masked_difference = masked_difference | v_differs_from_good(value);
            }
        }
        detected = detected & live;
        if (!detected.any()) return;
        for (int i = 0; i < count; ++i) {
            if (!detected.bit(i + 1)) continue;
            FaultResult& result = results[first + i];
            result.detected = true;
            result.segment = strobe_context.segment;
            result.pattern = cycle.pattern;
            result.cycle = strobe_context.tester_cycle;
        }
        live = and_not(live, detected);
    };
    RunOptions options;
    options.last_segment = context.last_segment;
    run_program(engine, context.design, context.program, context.ports, options, strobe, [&] {
        ++cycles;
        return live.any();
    });
    W reached = engine.reached_state();
    for (int i = 0; i < count; ++i) {
        FaultResult& result = results[first + i];
        if (result.detected) continue;
        result.reached_state = reached.bit(i + 1);
        result.reached_masked = masked_difference.bit(i + 1);
    }
    return cycles;
}

template <int L>
void run_groups(const Context& context, const FaultRunOptions& options, std::vector<FaultResult>& results,
                FaultRunStatistics& statistics) {
    const int per_group = 64 * L - 1;
    int fault_count = static_cast<int>(context.faults.size());
    int groups = (fault_count + per_group - 1) / per_group;
    statistics.groups = groups;
    std::atomic<int> next{0};
    std::atomic<long> group_cycles{0};
    std::atomic<int> finished{0};
    std::mutex report;
    std::string error;
    Stopwatch clock;

    auto worker = [&] {
        try {
            Engine<L> engine(context.design);
            while (true) {
                int group = next++;
                if (group >= groups) break;
                int first = group * per_group;
                int count = std::min(per_group, fault_count - first);
                long cycles = simulate_group(engine, context, first, count, results);
                group_cycles += cycles;
                int done = ++finished;
                if (options.verbose) {
                    std::lock_guard<std::mutex> lock(report);
                    std::fprintf(stderr, "fsim: group %d of %d done after %ld cycles, %.1f s\n", done, groups, cycles,
                                 clock.seconds());
                }
            }
        } catch (const std::exception& failure) {
            std::lock_guard<std::mutex> lock(report);
            if (error.empty()) error = failure.what();
            next = groups;
        }
    };
    std::vector<std::thread> threads;
    for (int t = 0; t < options.threads; ++t) threads.emplace_back(worker);
    for (auto& thread : threads) thread.join();
    if (!error.empty()) fail(error);
    statistics.group_cycles = group_cycles;
}

}  // namespace

std::vector<FaultResult> run_faults(const Design& design, const TesterProgram& program,
                                    const std::vector<Fault>& faults, const FaultRunOptions& options,
                                    FaultRunStatistics& statistics) {
    Stopwatch clock;
    PortMap ports(design, program);
    for (char c : program.expect_text) {
        if (c == 'S') fail(program.path + ": strobe marks left; run the good machine first");
    }

    Context context{design, program, ports, faults, std::vector<char>(program.segments.size(), 1),
                    static_cast<int>(program.segments.size()) - 1};
    if (!options.segments.empty()) {
        std::fill(context.counted_segment.begin(), context.counted_segment.end(), 0);
        context.last_segment = -1;
        for (const auto& name : options.segments) {
            bool found = false;
            for (size_t s = 0; s < program.segments.size(); ++s) {
                if (program.segments[s].name != name) continue;
                context.counted_segment[s] = 1;
                context.last_segment = std::max(context.last_segment, static_cast<int>(s));
                found = true;
            }
            if (!found) fail(program.path + ": no segment named " + name);
        }
    }

    // The good machine alone first: it must match every expected value, and
    // it records the levels each net takes for the excitation column
    std::vector<uint8_t> seen(design.net_count(), 0);
    seen[NET_ZERO] = 1;
    seen[NET_ONE] = 2;
    {
        Engine<1> engine(design);
        engine.track_good_levels(&seen);
        std::vector<std::string> mismatches;
        auto strobe = [&](const StrobeContext& strobe_context) {
            const Cycle& cycle = program.cycles[strobe_context.cycle_index];
            const char* expects = program.expects(cycle);
            for (size_t k = 0; k < program.outputs.size(); ++k) {
                if (expects[k] != 'L' && expects[k] != 'H') continue;
                int level = engine.value(ports.output_nets[k]).level(0);
                if (level != (expects[k] == 'H') && mismatches.size() < 10) {
                    mismatches.push_back(program.path + ":" + std::to_string(cycle.line + 1) + ": " +
                                         program.outputs[k] + " expected " + expects[k]);
                }
            }
        };
        RunOptions run_options;
        run_options.last_segment = context.last_segment;
        run_program(engine, design, program, ports, run_options, strobe, [] { return true; });
        if (!mismatches.empty()) {
            std::string message = "the good machine differs from the program's expected values:";
            for (const auto& line : mismatches) message += "\n  " + line;
            fail(message);
        }
    }
    statistics.good_seconds = clock.seconds();

    std::vector<FaultResult> results(faults.size());
    switch (options.width) {
        case 1: run_groups<1>(context, options, results, statistics); break;
        case 2: run_groups<2>(context, options, results, statistics); break;
        case 4: run_groups<4>(context, options, results, statistics); break;
        default: fail("--width must be 1, 2 or 4");
    }
    for (size_t f = 0; f < faults.size(); ++f) {
        const PinSite& site = design.instances[faults[f].instance].pins[faults[f].pin];
        uint8_t opposite = faults[f].stuck ? 1 : 2;
        results[f].excited = (seen[site.net] & opposite) != 0;
    }
    statistics.seconds = clock.seconds();
    return results;
}
