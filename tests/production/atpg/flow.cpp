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

// Patterns that take cubes before they are filled and simulated
constexpr int OPEN_PATTERNS = 4 * LANES;

class Generator {
public:
    Generator(const Model& model, const std::vector<Fault>& faults, const FlowOptions& options)
        : model_(model), faults_(faults), options_(options), random_(options.seed) {}

    FlowResult run(const std::vector<Pattern>& initial);

private:
    void note(const char* format, ...) __attribute__((format(printf, 2, 3)));
    void drop(size_t first_pattern);
    void place(int fault, const Cube& cube);
    void flush();

    const Model&                model_;
    const std::vector<Fault>&   faults_;
    const FlowOptions&          options_;
    Xorshift64Star              random_;
    Stopwatch                   clock_;
    std::vector<FaultSite>      sites_;
    FlowResult                  result_;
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
            if (result_.faults[f].verdict != Verdict::Detected && result_.faults[f].verdict != Verdict::Untestable) {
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

void Generator::place(int fault, const Cube& cube) {
    for (size_t p = 0; p < open_.size(); ++p) {
        bool fits = true;
        for (const auto& [variable, level] : cube.bits) {
            if (open_[p][variable] != 2 && open_[p][variable] != level) {
                fits = false;
                break;
            }
        }
        if (!fits) continue;
        for (const auto& [variable, level] : cube.bits) open_[p][variable] = level;
        open_faults_[p].push_back(fault);
        return;
    }
    if (static_cast<int>(open_.size()) == OPEN_PATTERNS) flush();
    open_.emplace_back(model_.free.size(), 2);
    open_faults_.emplace_back();
    for (const auto& [variable, level] : cube.bits) open_.back()[variable] = level;
    open_faults_.back().push_back(fault);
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

    // Initial block
    result_.patterns = initial;
    for (size_t p = 0; p < result_.patterns.size(); ++p) {
        result_.patterns[p].number = static_cast<int>(p);
        result_.patterns[p].targets = 0;
    }
    result_.initial_patterns = static_cast<int>(initial.size());
    drop(0);
    long detected = 0;
    for (const auto& state : result_.faults) detected += state.verdict == Verdict::Detected;
    note("%zu initial patterns detect %ld of %zu faults", initial.size(), detected, faults_.size());

    // Targets in list order, one batch of cubes at a time
    std::vector<std::unique_ptr<CubeFinder>> finders;
    for (int t = 0; t < options_.threads; ++t) finders.push_back(std::make_unique<CubeFinder>(model_, options_.conflict_limit));
    FILE* trace = options_.trace.empty() ? nullptr : std::fopen(options_.trace.c_str(), "w");
    if (!options_.trace.empty() && !trace) fail("cannot write " + options_.trace);
    std::vector<int> queue;
    for (size_t f = 0; f < faults_.size(); ++f) {
        if (result_.faults[f].verdict != Verdict::Detected) queue.push_back(static_cast<int>(f));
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
            cubes[i] = finders[thread]->find(sites_[batch[i]]);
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
                    place(batch[i], cubes[i].cube);
                    break;
            }
        }
        if ((start / options_.batch) % 20 == 0) {
            note("%zu of %zu targets tried, %ld cubes, %zu patterns", std::min(queue.size(), start + options_.batch),
                 queue.size(), result_.cubes, result_.patterns.size() + open_.size());
        }
    }
    flush();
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
        if (!keep[p]) continue;
        if (static_cast<int>(p) < result_.initial_patterns) ++result_.initial_kept;
        kept.push_back(result_.patterns[p]);
        kept.back().number = static_cast<int>(kept.size()) - 1;
    }
    note("reverse-order simulation keeps %zu of %zu patterns", kept.size(), count);

    // Final forward simulation gives the detecting pattern of every fault
    std::vector<char> wanted(faults_.size(), 1);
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
            fail(faults_[f].name + " lost its detection in the reverse-order compaction");
        }
    }
    result_.patterns = std::move(kept);
    result_.seconds = clock_.seconds();
    return result_;
}

}  // namespace

FlowResult run_flow(const Model& model, const std::vector<Fault>& faults, const std::vector<Pattern>& initial,
                    const FlowOptions& options) {
    Generator generator(model, faults, options);
    return generator.run(initial);
}
