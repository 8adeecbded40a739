// ============================================================================
// rails.h      Three-valued cell logic over any pair of rails
// ============================================================================

#pragma once

#include "expression.h"

#include <cstdint>

// A level is a pair of rails: `zero` set for a known 0, `one` for a known 1,
// neither for X. The algebra gives the rails' type and their AND, OR and NOT,
// so that one description serves both the bit-parallel simulation and the
// SAT encoding, and the two can't drift apart.
template <typename Bit>
struct Rails {
    Bit zero;
    Bit one;
};

// ----------------------------------------------------------------------------
// Words of 64 patterns
// ----------------------------------------------------------------------------

struct WordAlgebra {
    using Bit = uint64_t;
    static Bit all() { return ~uint64_t(0); }
    static Bit none() { return 0; }
    static Bit both(Bit a, Bit b) { return a & b; }
    static Bit either(Bit a, Bit b) { return a | b; }
    static Bit invert(Bit a) { return ~a; }
};

using Lanes = Rails<uint64_t>;

inline Lanes lanes_constant(int level) {
    return {level == 0 ? ~uint64_t(0) : 0, level == 1 ? ~uint64_t(0) : 0};
}
inline bool operator==(const Lanes& a, const Lanes& b) { return a.zero == b.zero && a.one == b.one; }
inline bool operator!=(const Lanes& a, const Lanes& b) { return !(a == b); }
inline int lane_level(const Lanes& value, int lane) {
    return (value.one >> lane) & 1 ? 1 : (value.zero >> lane) & 1 ? 0 : 2;
}
// Lanes where both values are known and differ
inline uint64_t lanes_differ(const Lanes& good, const Lanes& faulty) {
    return (good.zero & faulty.one) | (good.one & faulty.zero);
}

// ----------------------------------------------------------------------------
// Operations
// ----------------------------------------------------------------------------

template <typename A>
struct Logic {
    using Bit = typename A::Bit;
    using R = Rails<Bit>;

    A& a;

    R constant(int level) const {
        return {level == 0 ? a.all() : a.none(), level == 1 ? a.all() : a.none()};
    }
    R unknown() const { return {a.none(), a.none()}; }
    R invert(const R& x) const { return {x.one, x.zero}; }
    R literal(const R& x, uint8_t inverted) const { return inverted ? invert(x) : x; }
    R both(const R& x, const R& y) const { return {a.either(x.zero, y.zero), a.both(x.one, y.one)}; }
    R either(const R& x, const R& y) const { return {a.both(x.zero, y.zero), a.either(x.one, y.one)}; }
    R exclusive(const R& x, const R& y) const {
        return {a.either(a.both(x.zero, y.zero), a.both(x.one, y.one)),
                a.either(a.both(x.zero, y.one), a.both(x.one, y.zero))};
    }
    // Known wherever the select is known or both data inputs agree
    R mux(const R& low, const R& high, const R& select) const {
        return {a.either(a.either(a.both(select.zero, low.zero), a.both(select.one, high.zero)),
                         a.both(low.zero, high.zero)),
                a.either(a.either(a.both(select.zero, low.one), a.both(select.one, high.one)),
                         a.both(low.one, high.one))};
    }
    R tristate(const R& data, const R& enable) const {
        return {a.both(data.zero, enable.one), a.both(data.one, enable.one)};
    }
    R merge(const R& x, const R& y) const { return {a.both(x.zero, y.zero), a.both(x.one, y.one)}; }
    R select(Bit mask, const R& taken, const R& kept) const {
        Bit other = a.invert(mask);
        return {a.either(a.both(taken.zero, mask), a.both(kept.zero, other)),
                a.either(a.both(taken.one, mask), a.both(kept.one, other))};
    }

    // Same forms and rules as the fault simulator's cells
    R function(const Function& function, const Program& program, const R* in) const {
        switch (function.kind) {
            case Function::SumOfProducts: {
                Bit one = a.none(), zero = a.all();
                int l = 0;
                for (int g = 0; g < function.group_count; ++g) {
                    Bit group_one = a.all(), group_zero = a.none();
                    for (; l < function.group_end[g]; ++l) {
                        R value = literal(in[function.input[l]], function.inverted[l]);
                        group_one = a.both(group_one, value.one);
                        group_zero = a.either(group_zero, value.zero);
                    }
                    one = a.either(one, group_one);
                    zero = a.both(zero, group_zero);
                }
                return {zero, one};
            }
            case Function::ProductOfSums: {
                Bit one = a.all(), zero = a.none();
                int l = 0;
                for (int g = 0; g < function.group_count; ++g) {
                    Bit group_one = a.none(), group_zero = a.all();
                    for (; l < function.group_end[g]; ++l) {
                        R value = literal(in[function.input[l]], function.inverted[l]);
                        group_one = a.either(group_one, value.one);
                        group_zero = a.both(group_zero, value.zero);
                    }
                    one = a.both(one, group_one);
                    zero = a.either(zero, group_zero);
                }
                return {zero, one};
            }
            case Function::Xor: {
                R result = literal(in[function.input[0]], function.inverted[0]);
                for (int l = 1; l < function.literal_count; ++l) {
                    result = exclusive(result, literal(in[function.input[l]], function.inverted[l]));
                }
                return result;
            }
            case Function::Mux:
                return mux(literal(in[function.input[0]], function.inverted[0]),
                           literal(in[function.input[1]], function.inverted[1]),
                           literal(in[function.input[2]], function.inverted[2]));
            case Function::Generic:
            default: {
                R stack[16];
                int top = 0;
                for (int16_t code : program.codes) {
                    if (code >= 0) {
                        stack[top++] = in[code];
                        continue;
                    }
                    switch (code) {
                        case OP_ZERO: stack[top++] = constant(0); break;
                        case OP_ONE: stack[top++] = constant(1); break;
                        case OP_X: stack[top++] = unknown(); break;
                        case OP_NOT: stack[top - 1] = invert(stack[top - 1]); break;
                        case OP_AND: stack[top - 2] = both(stack[top - 2], stack[top - 1]); --top; break;
                        case OP_OR: stack[top - 2] = either(stack[top - 2], stack[top - 1]); --top; break;
                        case OP_XOR: stack[top - 2] = exclusive(stack[top - 2], stack[top - 1]); --top; break;
                        case OP_MUX:
                            stack[top - 3] = mux(stack[top - 3], stack[top - 2], stack[top - 1]);
                            top -= 2;
                            break;
                        case OP_TRI: stack[top - 2] = tristate(stack[top - 2], stack[top - 1]); --top; break;
                    }
                }
                return stack[0];
            }
        }
    }

    R clear(const R& next, const R& clear_level, int forced) const {
        R level = constant(forced);
        R cleared = select(clear_level.one, level, next);
        Bit open = a.invert(a.either(clear_level.zero, clear_level.one));
        return select(open, merge(cleared, level), cleared);
    }

    // An edge from 0 to 1 takes the data from before it. An uncertain edge
    // keeps only what data and state agree on, and a clock that stays X
    // keeps the state.
    R flop(const R& clock_before, const R& clock_now, const R& data, const R& state) const {
        Bit rise = a.both(clock_before.zero, clock_now.one);
        Bit before_open = a.invert(a.either(clock_before.zero, clock_before.one));
        Bit now_open = a.invert(a.either(clock_now.zero, clock_now.one));
        Bit same = a.either(a.either(a.both(clock_before.zero, clock_now.zero), a.both(clock_before.one, clock_now.one)),
                            a.both(before_open, now_open));
        Bit uncertain = a.both(a.both(a.invert(same), a.invert(clock_now.zero)), a.invert(rise));
        R next = select(rise, data, state);
        return select(uncertain, merge(state, data), next);
    }

    R latch(const R& enable, const R& data, const R& state) const {
        R next = select(enable.one, data, state);
        Bit open = a.invert(a.either(enable.zero, enable.one));
        return select(open, merge(state, data), next);
    }
};
