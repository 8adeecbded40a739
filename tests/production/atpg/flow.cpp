// ============================================================================
// flow.cpp      Pattern generation over the whole fault list
// ============================================================================

#include "flow.h"

#include "common.h"

#include <algorithm>
#include <cstdarg>
#include <cstdio>
#include <memory>

// ----------------------------------------------------------------------------
// Fault simulation of a pattern set
// ----------------------------------------------------------------------------

namespace {

// Detecting lanes of every wanted fault for one block
void simulate_block(const Model& model, const std::vector<FaultSite>& sites, const Block& block,
                    const std::vector<int>& wanted, std::vector<uint64_t>& lanes, int threads,
                    std::vector<std::unique_ptr<FaultPropagator>>& propagators) {
    std::vector<Lanes> good;
    simulate_good(model, block, good);
    lanes.assign(wanted.size(), 0);
    while (static_cast<int>(propagators.size()) < threads) propagators.push_back(std::make_unique<FaultPropagator>(model));
    constexpr int CHUNK = 64;
    int chunks = static_cast<int>((wanted.size() + CHUNK - 1) / CHUNK);
    parallel_for(chunks, threads, [&](int chunk, int thread) {
        size_t end = std::min(wanted.size(), static_cast<size_t>(chunk + 1) * CHUNK);
        for (size_t i = static_cast<size_t>(chunk) * CHUNK; i < end; ++i) {
            lanes[i] = propagators[thread]->detect(sites[wanted[i]], good, block.used);
        }
    });
}

}  // namespace

std::vector<int> simulate_patterns(const Model& model, const std::vector<FaultSite>& sites,
                                   const std::vector<Pattern>& patterns, const std::vector<char>& wanted_faults,
                                   int threads) {
    std::vector<int> first(sites.size(), -1);
    std::vector<std::unique_ptr<FaultPropagator>> propagators;
    std::vector<uint64_t> lanes;
    for (size_t start = 0; start < patterns.size(); start += LANES) {
        std::vector<int> wanted;
        for (size_t f = 0; f < sites.size(); ++f) {
            if (wanted_faults[f] && first[f] < 0) wanted.push_back(static_cast<int>(f));
        }
        if (wanted.empty()) break;
        Block block = make_block(model, patterns, start);
        simulate_block(model, sites, block, wanted, lanes, threads, propagators);
        for (size_t i = 0; i < wanted.size(); ++i) {
            if (lanes[i]) first[wanted[i]] = static_cast<int>(start) + __builtin_ctzll(lanes[i]);
        }
    }
    return first;
}

// ----------------------------------------------------------------------------
// Generation
// ----------------------------------------------------------------------------

namespace {

// Cubes waiting before a block of patterns is built from them, and the
// targets whose searches under an open pattern's bits run together
constexpr int PENDING_LIMIT = 1024;
constexpr int TRIAL_CHUNK   = 48;

struct PendingCube {
    int  fault;
    Cube cube;
};

class Generator {
public:
    Generator(const Model& model, const std::vector<Fault>& faults, const FlowOptions& options)
        : model_(model), faults_(faults), options_(options), random_(options.seed) {}

    FlowResult run(const std::vector<Pattern>& initial);

private:
    void note(const char* format, ...) __attribute__((format(printf, 2, 3)));
    void drop(size_t first_pattern);
    bool fits(size_t pattern, const Cube& cube) const;
    void merge(size_t pattern, int fault, const Cube& cube);
    void build_block();
    void flush();
    std::vector<Pattern> compact(std::vector<Pattern> patterns);

    const Model&                model_;
    const std::vector<Fault>&   faults_;
    const FlowOptions&          options_;
    Xorshift64Star              random_;
    Stopwatch                   clock_;
    std::vector<FaultSite>      sites_;
    FlowResult                  result_;
    std::vector<PendingCube>    pending_;
    std::vector<std::unique_ptr<CubeFinder>> finders_;
    std::vector<std::vector<int8_t>> open_;        // specified bits of the open patterns, 2 where free
    std::vector<std::vector<int>>    open_faults_;  // faults whose cubes each open pattern holds
    std::vector<std::unique_ptr<FaultPropagator>> propagators_;
};

void Generator::note(const char* format, ...) {
    if (!options_.verbose) return;
    va_list arguments;
    va_start(arguments, format);
    std::fprintf(stderr, "atpg: %7.1f s: ", clock_.seconds());
    std::vfprintf(stderr, format, arguments);
    std::fprintf(stderr, "\n");
    va_end(arguments);
}

// Fault simulation of the patterns from `first_pattern` on, dropping what they detect
void Generator::drop(size_t first_pattern) {
    std::vector<uint64_t> lanes;
    for (size_t start = first_pattern; start < result_.patterns.size(); start += LANES) {
        std::vector<int> wanted;
        for (size_t f = 0; f < faults_.size(); ++f) {
            const FaultState& state = result_.faults[f];
            if (state.verdict != Verdict::Detected && state.verdict != Verdict::Untestable && !state.shift) {
                wanted.push_back(static_cast<int>(f));
            }
        }
        Block block = make_block(model_, result_.patterns, start);
        simulate_block(model_, sites_, block, wanted, lanes, options_.threads, propagators_);
        for (size_t i = 0; i < wanted.size(); ++i) {
            if (!lanes[i]) continue;
            FaultState& state = result_.faults[wanted[i]];
            state.verdict = Verdict::Detected;
            state.pattern = static_cast<int>(start) + __builtin_ctzll(lanes[i]);
        }
    }
}

bool Generator::fits(size_t pattern, const Cube& cube) const {
    for (const auto& [variable, level] : cube.bits) {
        if (open_[pattern][variable] != 2 && open_[pattern][variable] != level) return false;
    }
    return true;
}

void Generator::merge(size_t pattern, int fault, const Cube& cube) {
    for (const auto& [variable, level] : cube.bits) open_[pattern][variable] = level;
    open_faults_[pattern].push_back(fault);
}

// One block of up to 64 patterns from the waiting cubes. Cubes with the most
// bits open the patterns; a cube that fits none is searched again with the
// bits of the pattern it clashes least with as fixed levels, so that the
// pattern takes a second test of the same fault.
void Generator::build_block() {
    std::stable_sort(pending_.begin(), pending_.end(), [](const PendingCube& a, const PendingCube& b) {
        return a.cube.bits.size() > b.cube.bits.size();
    });
    std::vector<PendingCube> left;
    for (size_t start = 0; start < pending_.size(); start += TRIAL_CHUNK) {
        size_t end = std::min(pending_.size(), start + TRIAL_CHUNK);
        std::vector<int> target(end - start, -1);
        std::vector<CubeResult> trials(end - start);
        parallel_for(static_cast<int>(end - start), options_.threads, [&](int i, int thread) {
            const PendingCube& entry = pending_[start + i];
            int best = -1;
            size_t fewest = ~size_t(0);
            for (size_t p = 0; p < open_.size(); ++p) {
                size_t clashes = 0;
                for (const auto& [variable, level] : entry.cube.bits) {
                    clashes += open_[p][variable] != 2 && open_[p][variable] != level;
                }
                if (clashes < fewest) fewest = clashes, best = static_cast<int>(p);
            }
            if (best < 0 || fewest == 0) return;
            target[i] = best;
            trials[i] = finders_[thread]->find(sites_[entry.fault], &open_[best]);
        });
        for (size_t i = 0; i < end - start; ++i) {
            const PendingCube& entry = pending_[start + i];
            if (target[i] >= 0 && trials[i].outcome == Outcome::Cube && fits(target[i], trials[i].cube)) {
                merge(target[i], entry.fault, trials[i].cube);
                ++result_.compacted;
                continue;
            }
            bool placed = false;
            for (size_t p = 0; p < open_.size() && !placed; ++p) {
                if (!fits(p, entry.cube)) continue;
                merge(p, entry.fault, entry.cube);
                placed = true;
            }
            if (placed) continue;
            if (static_cast<int>(open_.size()) < LANES) {
                open_.push_back(model_.pinned);
                open_faults_.emplace_back();
                merge(open_.size() - 1, entry.fault, entry.cube);
                continue;
            }
            left.push_back(entry);
        }
    }
    pending_ = std::move(left);
    flush();

    // Waiting cubes whose faults the fill detected are done
    std::vector<PendingCube> still;
    for (auto& entry : pending_) {
        if (result_.faults[entry.fault].verdict != Verdict::Detected) still.push_back(std::move(entry));
    }
    pending_ = std::move(still);
}

// Fills the open patterns, simulates them and checks every cube they hold
void Generator::flush() {
    if (open_.empty()) return;
    size_t first = result_.patterns.size();
    for (size_t p = 0; p < open_.size(); ++p) {
        Pattern pattern;
        pattern.number = static_cast<int>(result_.patterns.size());
        pattern.targets = static_cast<int>(open_faults_[p].size());
        pattern.level.resize(model_.free.size());
        // One draw a variable in model order. The second cycle's inputs keep
        // their shift level unless a cube sets them, as in release 1.3, because
        // that cycle's fall already shifts.
        for (size_t v = 0; v < model_.free.size(); ++v) {
            int draw = random_.bit();
            const FreeVariable& variable = model_.free[v];
            if (variable.cycle == 2) draw = model_.conditions.free[variable.input].second;
            pattern.level[v] = open_[p][v] == 2 ? static_cast<int8_t>(draw) : open_[p][v];
        }
        result_.patterns.push_back(std::move(pattern));
    }
    drop(first);
    for (size_t p = 0; p < open_.size(); ++p) {
        for (int fault : open_faults_[p]) {
            if (result_.faults[fault].verdict != Verdict::Detected) {
                fail("the cube of " + faults_[fault].name + " was placed in pattern " + std::to_string(first + p) +
                     ", which does not detect it");
            }
        }
    }
    result_.generated_patterns += static_cast<int>(open_.size());
    open_.clear();
    open_faults_.clear();
}

FlowResult Generator::run(const std::vector<Pattern>& initial) {
    result_.faults.assign(faults_.size(), FaultState{});
    sites_.reserve(faults_.size());
    for (const Fault& fault : faults_) sites_.push_back(model_.site(fault));

    // A stuck clock path stops the chain cell's shift as well, so the load the
    // frame assumes never happens, and the fault simulator leaves such a flop
    // unknown rather than detected where it has no reset. These faults are
    // left to the flush.
    long unfollowed = 0;
    std::vector<char> clock_path = clock_path_faults(model_.design, model_.chains, faults_, &unfollowed);
    for (size_t f = 0; f < faults_.size(); ++f) {
        if (!clock_path[f]) continue;
        result_.faults[f].shift = true;
        ++result_.shift_faults;
    }
    if (unfollowed) note("%ld clock-path cells with several other inputs, walked back to their outputs only", unfollowed);
    note("%ld faults on the clock paths of chain cells are not targeted", result_.shift_faults);

    // Initial block
    result_.patterns = initial;
    for (size_t p = 0; p < result_.patterns.size(); ++p) {
        result_.patterns[p].number = static_cast<int>(p);
        result_.patterns[p].targets = 0;
    }
    result_.initial_patterns = static_cast<int>(initial.size());
    for (auto& pattern : result_.patterns) {
        for (size_t v = 0; v < model_.free.size(); ++v) {
            if (model_.pinned[v] == 2 || pattern.level[v] == model_.pinned[v]) continue;
            pattern.level[v] = model_.pinned[v];
            ++result_.initial_bits_held;
        }
    }
    note("%ld load bits of the initial patterns set to the held levels", result_.initial_bits_held);
    drop(0);
    long detected = 0;
    for (const auto& state : result_.faults) detected += state.verdict == Verdict::Detected;
    note("%zu initial patterns detect %ld of %zu faults", initial.size(), detected, faults_.size());

    // Targets in list order, one batch of cubes at a time
    for (int t = 0; t < options_.threads; ++t) finders_.push_back(std::make_unique<CubeFinder>(model_, options_.conflict_limit));
    FILE* trace = options_.trace.empty() ? nullptr : std::fopen(options_.trace.c_str(), "w");
    if (!options_.trace.empty() && !trace) fail("cannot write " + options_.trace);
    std::vector<int> queue;
    for (size_t f = 0; f < faults_.size(); ++f) {
        if (result_.faults[f].verdict != Verdict::Detected && !result_.faults[f].shift) queue.push_back(static_cast<int>(f));
    }

    // Neighbours in the list share their cones and their cubes clash, so the
    // targets are taken in a shuffled order, seeded from the fill seed
    Xorshift64Star order(options_.seed + 1);
    for (size_t i = queue.size(); i > 1; --i) std::swap(queue[i - 1], queue[(order.next() >> 32) % i]);
    for (size_t start = 0; start < queue.size(); start += options_.batch) {
        std::vector<int> batch;
        for (size_t i = start; i < std::min(queue.size(), start + options_.batch); ++i) {
            if (result_.faults[queue[i]].verdict != Verdict::Detected) batch.push_back(queue[i]);
        }
        std::vector<CubeResult> cubes(batch.size());
        parallel_for(static_cast<int>(batch.size()), options_.threads, [&](int i, int thread) {
            cubes[i] = finders_[thread]->find(sites_[batch[i]], &model_.pinned);
        });
        for (size_t i = 0; i < batch.size(); ++i) {
            if (trace) {
                static const char* const names[] = {"cube", "untestable", "aborted"};
                std::fprintf(trace, "%s %s cone %d local %d support %d bits %zu %.3f s\n", faults_[batch[i]].name.c_str(),
                             names[static_cast<int>(cubes[i].outcome)], cubes[i].cone, cubes[i].local, cubes[i].support,
                             cubes[i].cube.bits.size(), cubes[i].seconds);
            }
            FaultState& state = result_.faults[batch[i]];
            state.targeted = true;
            ++result_.targeted;
            if (state.verdict == Verdict::Detected) continue;
            switch (cubes[i].outcome) {
                case Outcome::Untestable: state.verdict = Verdict::Untestable; break;
                case Outcome::Aborted: state.verdict = Verdict::Aborted; break;
                case Outcome::Cube:
                    ++result_.cubes;
                    pending_.push_back({batch[i], std::move(cubes[i].cube)});
                    break;
            }
        }
        if (static_cast<int>(pending_.size()) >= PENDING_LIMIT) build_block();
        if ((start / options_.batch) % 20 == 0) {
            note("%zu of %zu targets tried, %ld cubes, %zu patterns", std::min(queue.size(), start + options_.batch),
                 queue.size(), result_.cubes, result_.patterns.size());
        }
    }
    while (!pending_.empty()) build_block();
    if (trace) std::fclose(trace);

    // Patterns in reverse order; each keeps the faults no later pattern detects
    size_t count = result_.patterns.size();
    std::vector<char> keep(count, 0);
    std::vector<char> covered(faults_.size(), 0);
    std::vector<uint64_t> lanes;
    size_t end = count;
    while (end > 0) {
        size_t begin = end >= LANES ? end - LANES : 0;
        std::vector<int> wanted;
        for (size_t f = 0; f < faults_.size(); ++f) {
            if (result_.faults[f].verdict == Verdict::Detected && !covered[f]) wanted.push_back(static_cast<int>(f));
        }
        if (wanted.empty()) break;
        Block block = make_block(model_, result_.patterns, begin);
        block.used &= end - begin >= LANES ? ~uint64_t(0) : (uint64_t(1) << (end - begin)) - 1;
        simulate_block(model_, sites_, block, wanted, lanes, options_.threads, propagators_);
        for (size_t i = 0; i < wanted.size(); ++i) {
            if (!lanes[i]) continue;
            keep[begin + 63 - __builtin_clzll(lanes[i])] = 1;
            covered[wanted[i]] = 1;
        }
        end = begin;
    }
    std::vector<Pattern> kept;
    for (size_t p = 0; p < count; ++p) {
        if (keep[p]) kept.push_back(result_.patterns[p]);
    }
    note("reverse-order simulation keeps %zu of %zu patterns", kept.size(), count);
    size_t reversed = kept.size();
    kept = compact(std::move(kept));
    note("patterns sorted by detections and simulated again keep %zu of %zu", kept.size(), reversed);
    for (size_t p = 0; p < kept.size(); ++p) {
        kept[p].number = static_cast<int>(p);
        result_.initial_kept += kept[p].targets == 0;
    }

    // Final forward simulation gives the detecting pattern of every fault
    std::vector<char> wanted(faults_.size(), 1);
    for (size_t f = 0; f < faults_.size(); ++f) wanted[f] = !result_.faults[f].shift;
    std::vector<int> first = simulate_patterns(model_, sites_, kept, wanted, options_.threads);
    for (size_t f = 0; f < faults_.size(); ++f) {
        FaultState& state = result_.faults[f];
        if (first[f] >= 0) {
            if (state.verdict == Verdict::Untestable) {
                fail(faults_[f].name + " was proved untestable in capture, yet a pattern detects it");
            }
            if (state.verdict != Verdict::Detected) fail(faults_[f].name + " is detected only after compaction");
            state.pattern = first[f];
        } else if (state.verdict == Verdict::Detected) {
            fail(faults_[f].name + " lost its detection in the compaction");
        }
    }
    for (int limit : {50, 100, 200, 400, 600, 800}) {
        if (limit >= static_cast<int>(kept.size())) break;
        long detected_by = 0;
        for (int pattern : first) detected_by += pattern >= 0 && pattern < limit;
        result_.curve.emplace_back(limit, detected_by);
    }
    long detected_all = 0;
    for (int pattern : first) detected_all += pattern >= 0;
    result_.curve.emplace_back(static_cast<int>(kept.size()), detected_all);
    result_.patterns = std::move(kept);
    result_.seconds = clock_.seconds();
    return result_;
}

// Patterns that detect the most come first, and each is kept only where it
// detects a fault that no earlier one does
std::vector<Pattern> Generator::compact(std::vector<Pattern> patterns) {
    std::vector<int> wanted;
    for (size_t f = 0; f < faults_.size(); ++f) {
        if (result_.faults[f].verdict == Verdict::Detected) wanted.push_back(static_cast<int>(f));
    }
    std::vector<long> detections(patterns.size(), 0);
    std::vector<uint64_t> lanes;
    for (size_t start = 0; start < patterns.size(); start += LANES) {
        Block block = make_block(model_, patterns, start);
        simulate_block(model_, sites_, block, wanted, lanes, options_.threads, propagators_);
        for (uint64_t detected : lanes) {
            for (; detected; detected &= detected - 1) ++detections[start + __builtin_ctzll(detected)];
        }
    }
    std::vector<int> order(patterns.size());
    for (size_t p = 0; p < order.size(); ++p) order[p] = static_cast<int>(p);
    std::stable_sort(order.begin(), order.end(), [&](int a, int b) { return detections[a] > detections[b]; });
    std::vector<Pattern> sorted;
    for (int p : order) sorted.push_back(std::move(patterns[p]));

    std::vector<char> all(faults_.size(), 0);
    for (int f : wanted) all[f] = 1;
    std::vector<int> first = simulate_patterns(model_, sites_, sorted, all, options_.threads);
    std::vector<char> keep(sorted.size(), 0);
    for (int pattern : first) {
        if (pattern >= 0) keep[pattern] = 1;
    }
    std::vector<Pattern> kept;
    for (size_t p = 0; p < sorted.size(); ++p) {
        if (keep[p]) kept.push_back(std::move(sorted[p]));
    }
    return kept;
}

}  // namespace

std::vector<char> clock_path_faults(const Design& design, const Chains& chains, const std::vector<Fault>& faults,
                                    long* unfollowed) {
    // Local inputs that each state element reads as its clock (a latch's enable)
    auto clock_inputs = [&](int element) {
        std::vector<char> result(design.sequentials[element].input_count, 0);
        for (auto code : design.programs[design.sequentials[element].clock_function].codes) {
            if (code >= 0) result.at(code) = 1;
        }
        return result;
    };
    std::vector<std::vector<char>> element_clock(design.sequentials.size());
    auto is_clock_pin = [&](const PinSite& pin, bool (*wanted)(int, const void*), const void* context) {
        for (size_t i = 0; i < pin.sequential_reads.size(); i += 2) {
            int element = pin.sequential_reads[i];
            if (!wanted(element, context)) continue;
            if (element_clock[element].empty()) element_clock[element] = clock_inputs(element);
            if (element_clock[element].at(pin.sequential_reads[i + 1])) return true;
        }
        return false;
    };

    // Driver of every net
    std::vector<std::pair<int, int>> driver(design.net_count(), {-1, -1});
    for (size_t i = 0; i < design.instances.size(); ++i) {
        const auto& pins = design.instances[i].pins;
        for (size_t p = 0; p < pins.size(); ++p) {
            if (pins[p].output && pins[p].net >= 0) driver[pins[p].net] = {static_cast<int>(i), static_cast<int>(p)};
        }
    }
    std::vector<char> chain_element(design.sequentials.size(), 0);
    for (const auto& chain : chains.cells) {
        for (const auto& cell : chain) chain_element.at(cell.element) = 1;
    }
    std::vector<std::vector<char>> marked(design.instances.size());
    for (size_t i = 0; i < design.instances.size(); ++i) marked[i].assign(design.instances[i].pins.size(), 0);
    std::vector<int> nets;   // clock nets still to walk back from
    std::vector<char> walked(design.net_count(), 0);
    auto mark_input = [&](int instance, int p) {
        marked[instance][p] = 1;
        int net = design.instances[instance].pins[p].net;
        if (net >= 0 && !walked[net]) {
            walked[net] = 1;
            nets.push_back(net);
        }
    };
    auto of_chain = [](int element, const void* context) {
        return static_cast<const std::vector<char>*>(context)->at(element) != 0;
    };
    for (const auto& chain : chains.cells) {
        for (const auto& cell : chain) {
            int instance = design.sequentials[cell.element].instance;
            const auto& pins = design.instances[instance].pins;
            for (size_t p = 0; p < pins.size(); ++p) {
                if (!pins[p].output && is_clock_pin(pins[p], of_chain, &chain_element)) mark_input(instance, p);
            }
        }
    }
    long stopped = 0;
    while (!nets.empty()) {
        int net = nets.back();
        nets.pop_back();
        auto [instance, output] = driver[net];
        if (instance < 0) continue;   // a design input or an undriven net
        marked[instance][output] = 1;
        const auto& pins = design.instances[instance].pins;
        std::vector<int> inputs;
        for (size_t p = 0; p < pins.size(); ++p) {
            if (!pins[p].output) inputs.push_back(static_cast<int>(p));
        }
        if (inputs.size() == 1) {
            mark_input(instance, inputs[0]);
            continue;
        }
        // A clock gate: the inputs that its own state element reads as clock
        auto own = [](int element, const void* context) { return element == *static_cast<const int*>(context); };
        std::vector<int> clocks;
        for (int p : inputs) {
            for (size_t i = 0; i < pins[p].sequential_reads.size(); i += 2) {
                int element = pins[p].sequential_reads[i];
                if (design.sequentials[element].instance != instance) continue;
                if (is_clock_pin(pins[p], own, &element)) {
                    clocks.push_back(p);
                    break;
                }
            }
        }
        for (int p : clocks) mark_input(instance, p);
        if (clocks.empty() && !inputs.empty()) ++stopped;
    }
    if (unfollowed) *unfollowed = stopped;
    std::vector<char> result(faults.size(), 0);
    for (size_t f = 0; f < faults.size(); ++f) result[f] = marked.at(faults[f].instance).at(faults[f].pin);
    return result;
}

FlowResult run_flow(const Model& model, const std::vector<Fault>& faults, const std::vector<Pattern>& initial,
                    const FlowOptions& options) {
    Generator generator(model, faults, options);
    return generator.run(initial);
}
