// ============================================================================
// simulate.cpp      Bit-parallel good and faulty machines in the frame
// ============================================================================

#include "simulate.h"

#include <algorithm>
#include <functional>

Lanes evaluate_node(const Model& model, int node_index, const Lanes* in) {
    static WordAlgebra algebra;
    Logic<WordAlgebra> logic{algebra};
    const Node& node = model.nodes[node_index];
    switch (node.kind) {
        case NodeKind::Constant: return logic.constant(node.level);
        case NodeKind::Unknown:
        case NodeKind::Free: return logic.unknown();
        case NodeKind::Gate:
        case NodeKind::Function: {
            const Function& function = model.design.functions[node.function];
            const Program& program = model.design.programs[function.program >= 0 ? function.program : 0];
            return logic.function(function, program, in);
        }
        case NodeKind::Flop: {
            Lanes value = logic.flop(in[0], in[1], in[2], in[3]);
            return node.count > 4 ? logic.clear(value, in[4], node.forced) : value;
        }
        case NodeKind::Latch: {
            Lanes value = logic.latch(in[0], in[1], in[2]);
            return node.count > 3 ? logic.clear(value, in[3], node.forced) : value;
        }
        case NodeKind::State: return node.inverted ? logic.invert(in[0]) : in[0];
    }
    return logic.unknown();
}

void simulate_good(const Model& model, const Block& block, std::vector<Lanes>& good) {
    int count = model.node_count();
    good.resize(count);
    Lanes in[16];
    for (int n = 0; n < count; ++n) {
        const Node& node = model.nodes[n];
        if (node.kind == NodeKind::Free) {
            good[n] = block.free[node.origin];
            continue;
        }
        if (node.level != 2) {
            good[n] = lanes_constant(node.level);
            continue;
        }
        const int* inputs = model.inputs_of(n);
        for (int i = 0; i < node.count; ++i) in[i] = good[inputs[i]];
        good[n] = evaluate_node(model, n, in);
    }
}

// ----------------------------------------------------------------------------
// Fault propagation
// ----------------------------------------------------------------------------

FaultPropagator::FaultPropagator(const Model& model) : model_(model) {
    faulty_.resize(model.node_count());
    stamp_.assign(model.node_count(), 0);
    queued_.assign(model.node_count(), 0);
}

uint64_t FaultPropagator::detect(const FaultSite& site, const std::vector<Lanes>& good, uint64_t used) {
    ++current_;
    touched_.clear();
    heap_.clear();
    auto push = [&](int node) {
        if (queued_[node] == current_) return;
        queued_[node] = current_;
        heap_.push_back(node);
        std::push_heap(heap_.begin(), heap_.end(), std::greater<int>());
    };
    Lanes stuck = lanes_constant(site.stuck);
    uint64_t detected = 0;
    auto settle = [&](int node, const Lanes& value) {
        if (value == good[node]) return;
        faulty_[node] = value;
        stamp_[node] = current_;
        touched_.push_back(node);
        if (model_.observation_of[node] >= 0) detected |= lanes_differ(good[node], value);
        for (int i = model_.fanout_start[node]; i < model_.fanout_start[node + 1]; ++i) push(model_.fanout[i]);
    };
    for (int node : site.forced) queued_[node] = current_;
    for (int node : site.forced) settle(node, stuck);
    for (const auto& entry : site.inputs) push(entry.first);

    Lanes in[16];
    while (!heap_.empty()) {
        std::pop_heap(heap_.begin(), heap_.end(), std::greater<int>());
        int node = heap_.back();
        heap_.pop_back();
        const Node& record = model_.nodes[node];
        const int* inputs = model_.inputs_of(node);
        for (int i = 0; i < record.count; ++i) {
            int input = inputs[i];
            in[i] = stamp_[input] == current_ ? faulty_[input] : good[input];
        }
        for (const auto& entry : site.inputs) {
            if (entry.first == node) in[entry.second] = stuck;
        }
        settle(node, evaluate_node(model_, node, in));
    }
    return detected & used;
}
