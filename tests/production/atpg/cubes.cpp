// ============================================================================
// cubes.cpp      Test cubes by SAT over a fault's cone
// ============================================================================

#include "cubes.h"

#include "common.h"

#include <cadical.hpp>

#include <algorithm>
#include <memory>
#include <unordered_map>

namespace {

// Rails as solver literals, with constants folded and Tseitin AND gates
// shared within one formula
struct SatAlgebra {
    using Bit = int;

    CaDiCaL::Solver&                  solver;
    int                               truth;
    int                               next;
    std::unordered_map<uint64_t, int> products;

    Bit all() const { return truth; }
    Bit none() const { return -truth; }
    Bit invert(Bit a) const { return -a; }

    Bit fresh() { return ++next; }

    Bit both(Bit a, Bit b) {
        if (a == -truth || b == -truth || a == -b) return -truth;
        if (a == truth || a == b) return b;
        if (b == truth) return a;
        if (a > b) std::swap(a, b);
        uint64_t key = (static_cast<uint64_t>(static_cast<uint32_t>(a)) << 32) | static_cast<uint32_t>(b);
        auto found = products.find(key);
        if (found != products.end()) return found->second;
        int c = fresh();
        solver.add(-c), solver.add(a), solver.add(0);
        solver.add(-c), solver.add(b), solver.add(0);
        solver.add(c), solver.add(-a), solver.add(-b), solver.add(0);
        products.emplace(key, c);
        return c;
    }
    Bit either(Bit a, Bit b) { return -both(-a, -b); }
};

template <typename Logic, typename R>
R evaluate_with(const Model& model, const Logic& logic, int node_index, const R* in) {
    const Node& node = model.nodes[node_index];
    switch (node.kind) {
        case NodeKind::Gate:
        case NodeKind::Function: {
            const Function& function = model.design.functions[node.function];
            const Program& program = model.design.programs[function.program >= 0 ? function.program : 0];
            return logic.function(function, program, in);
        }
        case NodeKind::Flop: {
            R value = logic.flop(in[0], in[1], in[2], in[3]);
            return node.count > 4 ? logic.clear(value, in[4], node.forced) : value;
        }
        case NodeKind::Latch: {
            R value = logic.latch(in[0], in[1], in[2]);
            return node.count > 3 ? logic.clear(value, in[3], node.forced) : value;
        }
        case NodeKind::State: return node.inverted ? logic.invert(in[0]) : in[0];
        case NodeKind::Constant: return logic.constant(node.level);
        default: return logic.unknown();
    }
}

constexpr int NEAR_TARGETS = 8;

}  // namespace

CubeFinder::CubeFinder(const Model& model, int conflict_limit) : model_(model), conflict_limit_(conflict_limit) {
    mark_.assign(model.node_count(), 0);
    target_.assign(model.node_count(), 0);
    good_.resize(model.node_count());
    faulty_.resize(model.node_count());
}

// ----------------------------------------------------------------------------
// Cone and support
// ----------------------------------------------------------------------------

// With `targets` above zero only that many observation points, the first the
// fault reaches breadth first, are kept, which keeps the formula small where
// the cone is wide
void CubeFinder::collect(const FaultSite& site, int targets) {
    // mark_: stamp * 4 + 1 reached forward, + 2 in the cone, + 3 support only
    stamp_ += 1;
    int base = stamp_ * 4;
    std::vector<int> forward;
    auto reach = [&](int node) {
        if (mark_[node] >= base) return;
        mark_[node] = base + 1;
        forward.push_back(node);
    };
    for (int node : site.forced) reach(node);
    for (const auto& entry : site.inputs) reach(entry.first);
    for (size_t i = 0; i < forward.size(); ++i) {
        int node = forward[i];
        for (int k = model_.fanout_start[node]; k < model_.fanout_start[node + 1]; ++k) reach(model_.fanout[k]);
    }
    std::vector<int> chosen;
    reachable_ = 0;
    for (int node : forward) {
        if (model_.observation_of[node] < 0) continue;
        ++reachable_;
        if (targets == 0 || static_cast<int>(chosen.size()) < targets) chosen.push_back(node);
    }
    for (int node : chosen) {
        mark_[node] = base + 2;
        target_[node] = stamp_;
    }
    std::sort(forward.begin(), forward.end());

    cone_.clear();
    observed_.clear();
    for (auto it = forward.rbegin(); it != forward.rend(); ++it) {
        int node = *it;
        bool keep = mark_[node] == base + 2;
        for (int k = model_.fanout_start[node]; k < model_.fanout_start[node + 1] && !keep; ++k) {
            keep = mark_[model_.fanout[k]] == base + 2;
        }
        if (!keep) continue;
        mark_[node] = base + 2;
        cone_.push_back(node);
        if (target_[node] == stamp_) observed_.push_back(node);
    }
    std::reverse(cone_.begin(), cone_.end());

    // Good levels are needed over the cone and everything that feeds it
    local_ = cone_;
    support_free_.clear();
    for (size_t i = 0; i < local_.size(); ++i) {
        int node = local_[i];
        const Node& record = model_.nodes[node];
        if (record.kind == NodeKind::Free) support_free_.push_back(record.origin);
        if (record.level != 2 && mark_[node] != base + 2) continue;
        const int* inputs = model_.inputs_of(node);
        for (int k = 0; k < record.count; ++k) {
            int input = inputs[k];
            if (mark_[input] >= base + 2) continue;
            mark_[input] = base + 3;
            local_.push_back(input);
        }
    }
    std::sort(local_.begin(), local_.end());
    std::sort(support_free_.begin(), support_free_.end());
}

// ----------------------------------------------------------------------------
// Local three-valued check of a set of lanes
// ----------------------------------------------------------------------------

uint64_t CubeFinder::local_detect(const FaultSite& site, const std::vector<Lanes>& free_lanes) {
    int base = stamp_ * 4;
    Lanes in[16];
    for (int node : local_) {
        const Node& record = model_.nodes[node];
        if (record.kind == NodeKind::Free) {
            auto at = std::lower_bound(support_free_.begin(), support_free_.end(), record.origin);
            good_[node] = free_lanes[at - support_free_.begin()];
            continue;
        }
        if (record.level != 2) {
            good_[node] = lanes_constant(record.level);
            continue;
        }
        const int* inputs = model_.inputs_of(node);
        for (int k = 0; k < record.count; ++k) in[k] = good_[inputs[k]];
        good_[node] = evaluate_node(model_, node, in);
    }
    Lanes stuck = lanes_constant(site.stuck);
    uint64_t detected = 0;
    for (int node : cone_) {
        const Node& record = model_.nodes[node];
        if (std::find(site.forced.begin(), site.forced.end(), node) != site.forced.end()) {
            faulty_[node] = stuck;
        } else {
            const int* inputs = model_.inputs_of(node);
            for (int k = 0; k < record.count; ++k) {
                int input = inputs[k];
                in[k] = mark_[input] == base + 2 ? faulty_[input] : good_[input];
            }
            for (const auto& entry : site.inputs) {
                if (entry.first == node) in[entry.second] = stuck;
            }
            faulty_[node] = evaluate_node(model_, node, in);
        }
        if (target_[node] == stamp_) detected |= lanes_differ(good_[node], faulty_[node]);
    }
    return detected;
}

bool CubeFinder::confirms(const FaultSite& site, const Cube& cube) {
    collect(site);
    if (observed_.empty()) return false;
    std::vector<Lanes> lanes(support_free_.size(), Lanes{0, 0});
    for (const auto& [variable, level] : cube.bits) {
        auto at = std::lower_bound(support_free_.begin(), support_free_.end(), variable);
        if (at != support_free_.end() && *at == variable) lanes[at - support_free_.begin()] = lanes_constant(level);
    }
    return local_detect(site, lanes) & 1;
}

// ----------------------------------------------------------------------------
// One fault
// ----------------------------------------------------------------------------

// A few near observation points first; the whole cone where they give no
// cube, so that an untestable verdict always covers every observation point
CubeResult CubeFinder::find(const FaultSite& site, const std::vector<int8_t>* fixed) {
    Stopwatch clock;
    CubeResult result = search(site, NEAR_TARGETS, fixed);
    if (result.outcome != Outcome::Cube && reachable_ > NEAR_TARGETS) result = search(site, 0, fixed);
    result.seconds = clock.seconds();
    return result;
}

CubeResult CubeFinder::search(const FaultSite& site, int targets, const std::vector<int8_t>* fixed) {
    CubeResult result;
    collect(site, targets);
    result.cone = static_cast<int>(cone_.size());
    result.support = static_cast<int>(support_free_.size());
    result.local = static_cast<int>(local_.size());
    if (observed_.empty()) {
        result.outcome = Outcome::Untestable;
        return result;
    }
    int base = stamp_ * 4;

    auto solver = std::make_unique<CaDiCaL::Solver>();
    solver->set("quiet", 1);
    SatAlgebra algebra{*solver, 1, 1, {}};
    solver->add(1), solver->add(0);
    Logic<SatAlgebra> logic{algebra};
    using R = Rails<int>;

    std::unordered_map<int, R> good, faulty;
    std::unordered_map<int, int> variable;
    good.reserve(local_.size() * 2);
    R in[16];
    for (int node : local_) {
        const Node& record = model_.nodes[node];
        if (record.kind == NodeKind::Free) {
            int x = algebra.fresh();
            variable[record.origin] = x;
            good[node] = {-x, x};
            continue;
        }
        if (record.level != 2) {
            good[node] = logic.constant(record.level);
            continue;
        }
        const int* inputs = model_.inputs_of(node);
        for (int k = 0; k < record.count; ++k) in[k] = good.at(inputs[k]);
        good[node] = evaluate_with(model_, logic, node, in);
    }

    R stuck = logic.constant(site.stuck);
    std::vector<int> detections;
    std::unordered_map<int, int> detection_of;
    for (int node : cone_) {
        const Node& record = model_.nodes[node];
        R value;
        if (std::find(site.forced.begin(), site.forced.end(), node) != site.forced.end()) {
            value = stuck;
        } else {
            const int* inputs = model_.inputs_of(node);
            for (int k = 0; k < record.count; ++k) {
                int input = inputs[k];
                in[k] = mark_[input] == base + 2 ? faulty.at(input) : good.at(input);
            }
            for (const auto& entry : site.inputs) {
                if (entry.first == node) in[entry.second] = stuck;
            }
            value = evaluate_with(model_, logic, node, in);
        }
        faulty[node] = value;
        if (target_[node] == stamp_) {
            const R& reference = good.at(node);
            int difference = algebra.either(algebra.both(reference.zero, value.one), algebra.both(reference.one, value.zero));
            if (difference != -algebra.truth) detections.push_back(difference);
            detection_of[node] = difference;
        }
    }
    if (detections.empty()) {
        result.outcome = Outcome::Untestable;
        return result;
    }
    for (int literal : detections) solver->add(literal);
    solver->add(0);

    // Path clauses: a node on the path differs, and the path goes on to a
    // fanout in the cone or ends at a detecting point. Every test has such a
    // path, so they exclude no test, and they let the solver refute quickly.
    std::unordered_map<int, int> active;
    for (int node : cone_) active[node] = algebra.fresh();
    auto exclusive = [&](int x, int y) { return algebra.either(algebra.both(x, -y), algebra.both(-x, y)); };
    for (int node : cone_) {
        int on_path = active.at(node);
        const R& reference = good.at(node);
        const R& value = faulty.at(node);
        int differs = algebra.either(exclusive(reference.zero, value.zero), exclusive(reference.one, value.one));
        solver->add(-on_path), solver->add(differs), solver->add(0);
        solver->add(-on_path);
        auto found = detection_of.find(node);
        if (found != detection_of.end()) solver->add(found->second);
        for (int k = model_.fanout_start[node]; k < model_.fanout_start[node + 1]; ++k) {
            int next = model_.fanout[k];
            if (mark_[next] == base + 2) solver->add(active.at(next));
        }
        solver->add(0);
    }
    bool any_site = false;
    for (int node : cone_) {
        bool site_node = std::find(site.forced.begin(), site.forced.end(), node) != site.forced.end();
        for (const auto& entry : site.inputs) site_node |= entry.first == node;
        if (!site_node) continue;
        solver->add(active.at(node));
        any_site = true;
    }
    if (!any_site) fail("a fault's cone holds none of its site nodes");
    solver->add(0);

    if (fixed) {
        for (int v : support_free_) {
            int8_t level = (*fixed)[v];
            if (level != 2) solver->add(level ? variable.at(v) : -variable.at(v)), solver->add(0);
        }
    }

    solver->limit("conflicts", conflict_limit_);
    int answer = solver->solve();
    if (answer == 20) {
        result.outcome = Outcome::Untestable;
        return result;
    }
    if (answer != 10) {
        result.outcome = Outcome::Aborted;
        return result;
    }

    // Full assignment of the support, then bits turned to X while the
    // three-valued check still detects, 64 trials at a time
    size_t count = support_free_.size();
    std::vector<int8_t> level(count);
    for (size_t i = 0; i < count; ++i) level[i] = solver->val(variable.at(support_free_[i])) > 0 ? 1 : 0;
    std::vector<char> dropped(count, 0);
    std::vector<Lanes> lanes(count);
    size_t first = 0;
    bool checked = false;
    while (first < count || !checked) {
        for (size_t i = 0; i < count; ++i) {
            if (dropped[i]) {
                lanes[i] = {0, 0};
                continue;
            }
            lanes[i] = lanes_constant(level[i]);
            if (i >= first && i < first + LANES && checked) {
                uint64_t from = ~uint64_t(0) << (i - first);
                lanes[i].zero &= ~from;
                lanes[i].one &= ~from;
            }
        }
        uint64_t detected = local_detect(site, lanes);
        if (!checked) {
            if (!(detected & 1)) fail("a SAT cube fails the three-valued check; the encoding and the simulation differ");
            checked = true;
            continue;
        }
        // Lane j drops variables first..first+j, and detection only shrinks with j
        int run = detected == ~uint64_t(0) ? LANES : __builtin_ctzll(~detected);
        for (int j = 0; j < run && first + j < count; ++j) dropped[first + j] = 1;
        first += run == LANES ? LANES : run + 1;
    }
    for (size_t i = 0; i < count; ++i) {
        if (!dropped[i]) result.cube.bits.emplace_back(support_free_[i], level[i]);
    }
    result.outcome = Outcome::Cube;
    return result;
}
