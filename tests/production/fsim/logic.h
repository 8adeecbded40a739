// ============================================================================
// logic.h      Three-valued words, one machine a bit
// ============================================================================

#pragma once

#define FSIM_INLINE inline __attribute__((always_inline))

#include <cstdint>

// A value is a pair of planes: bit set in `zero` for a known 0, in `one` for
// a known 1, and in neither for X. Both set never occurs.
template <int L>
struct Word {
    uint64_t w[L];

    static Word filled(uint64_t bits) {
        Word result;
        for (int i = 0; i < L; ++i) result.w[i] = bits;
        return result;
    }
    static Word none() { return filled(0); }
    static Word all() { return filled(~uint64_t(0)); }

    bool any() const {
        uint64_t bits = 0;
        for (int i = 0; i < L; ++i) bits |= w[i];
        return bits != 0;
    }
    bool bit(int index) const { return (w[index >> 6] >> (index & 63)) & 1; }
    void set_bit(int index, bool value) {
        uint64_t mask = uint64_t(1) << (index & 63);
        if (value) w[index >> 6] |= mask;
        else w[index >> 6] &= ~mask;
    }
    bool operator==(const Word& other) const {
        uint64_t bits = 0;
        for (int i = 0; i < L; ++i) bits |= w[i] ^ other.w[i];
        return bits == 0;
    }
    bool operator!=(const Word& other) const { return !(*this == other); }
};

template <int L>
FSIM_INLINE Word<L> operator&(Word<L> a, const Word<L>& b) {
    for (int i = 0; i < L; ++i) a.w[i] &= b.w[i];
    return a;
}
template <int L>
FSIM_INLINE Word<L> operator|(Word<L> a, const Word<L>& b) {
    for (int i = 0; i < L; ++i) a.w[i] |= b.w[i];
    return a;
}
template <int L>
FSIM_INLINE Word<L> operator^(Word<L> a, const Word<L>& b) {
    for (int i = 0; i < L; ++i) a.w[i] ^= b.w[i];
    return a;
}
template <int L>
FSIM_INLINE Word<L> operator~(Word<L> a) {
    for (int i = 0; i < L; ++i) a.w[i] = ~a.w[i];
    return a;
}
template <int L>
FSIM_INLINE Word<L> and_not(Word<L> a, const Word<L>& b) {
    for (int i = 0; i < L; ++i) a.w[i] &= ~b.w[i];
    return a;
}

template <int L>
struct Value {
    Word<L> zero;
    Word<L> one;

    static Value constant(int level) {
        Value v;
        v.zero = level == 0 ? Word<L>::all() : Word<L>::none();
        v.one = level == 1 ? Word<L>::all() : Word<L>::none();
        return v;
    }
    static Value unknown() { return {Word<L>::none(), Word<L>::none()}; }

    bool operator==(const Value& other) const { return zero == other.zero && one == other.one; }
    bool operator!=(const Value& other) const { return !(*this == other); }

    Word<L> known() const { return zero | one; }
    Word<L> unknown_mask() const { return ~(zero | one); }

    // 0, 1 or 2 for X, for one machine
    int level(int machine) const { return one.bit(machine) ? 1 : zero.bit(machine) ? 0 : 2; }
};

template <int L>
FSIM_INLINE Value<L> v_not(const Value<L>& a) { return {a.one, a.zero}; }
template <int L>
FSIM_INLINE Value<L> v_and(const Value<L>& a, const Value<L>& b) { return {a.zero | b.zero, a.one & b.one}; }
template <int L>
FSIM_INLINE Value<L> v_or(const Value<L>& a, const Value<L>& b) { return {a.zero & b.zero, a.one | b.one}; }
template <int L>
FSIM_INLINE Value<L> v_xor(const Value<L>& a, const Value<L>& b) {
    return {(a.zero & b.zero) | (a.one & b.one), (a.zero & b.one) | (a.one & b.zero)};
}
// Known wherever the select is known or both data inputs agree
template <int L>
FSIM_INLINE Value<L> v_mux(const Value<L>& zero_input, const Value<L>& one_input, const Value<L>& select) {
    return {(select.zero & zero_input.zero) | (select.one & one_input.zero) | (zero_input.zero & one_input.zero),
            (select.zero & zero_input.one) | (select.one & one_input.one) | (zero_input.one & one_input.one)};
}
template <int L>
FSIM_INLINE Value<L> v_tristate(const Value<L>& data, const Value<L>& enable) {
    return {data.zero & enable.one, data.one & enable.one};
}
// Keeps what both agree on, X elsewhere
template <int L>
FSIM_INLINE Value<L> v_merge(const Value<L>& a, const Value<L>& b) { return {a.zero & b.zero, a.one & b.one}; }
template <int L>
FSIM_INLINE Value<L> v_select(const Word<L>& mask, const Value<L>& taken, const Value<L>& kept) {
    return {(taken.zero & mask) | and_not(kept.zero, mask), (taken.one & mask) | and_not(kept.one, mask)};
}
// Machines whose value differs from the good machine in bit 0
template <int L>
FSIM_INLINE Word<L> v_differs_from_good(const Value<L>& v) {
    Word<L> good_zero = Word<L>::filled(0 - (v.zero.w[0] & 1));
    Word<L> good_one = Word<L>::filled(0 - (v.one.w[0] & 1));
    return (v.zero ^ good_zero) | (v.one ^ good_one);
}
template <int L>
FSIM_INLINE Value<L> v_force(const Value<L>& v, const Word<L>& stuck_zero, const Word<L>& stuck_one) {
    return {and_not(v.zero, stuck_one) | stuck_zero, and_not(v.one, stuck_zero) | stuck_one};
}
