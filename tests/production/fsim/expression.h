// ============================================================================
// expression.h      Boolean functions as stack programs
// ============================================================================

#pragma once

#include <cstdint>
#include <functional>
#include <string>
#include <vector>

// Operand codes at or above zero push the function's input of that index
enum Opcode : int16_t {
    OP_ZERO = -1,
    OP_ONE  = -2,
    OP_NOT  = -3,
    OP_AND  = -4,
    OP_OR   = -5,
    OP_XOR  = -6,
    OP_MUX  = -7,   // pops select, then the one-input, then the zero-input
    OP_TRI  = -8,   // pops enable, then data, gives X while not enabled
    OP_X    = -9,
};

struct Program {
    std::vector<int16_t> codes;
    int                  depth = 0;
};

// Names resolve to input indexes through the callback
Program compile_function(const std::string& function, const std::function<int(const std::string&)>& resolve,
                         const std::string& where);

// Flat forms for fast evaluation. Inversions sit on the literals, which is
// exact in three-valued logic by De Morgan's laws.
constexpr int MAXIMUM_LITERALS = 8;

struct Function {
    enum Kind : uint8_t { SumOfProducts, ProductOfSums, Xor, Mux, Generic };

    Kind    kind = Generic;
    uint8_t literal_count = 0;
    uint8_t group_count = 0;
    uint8_t group_end[MAXIMUM_LITERALS] = {};
    uint8_t input[MAXIMUM_LITERALS] = {};
    uint8_t inverted[MAXIMUM_LITERALS] = {};
    int     program = -1;      // index of the stack program, used by Generic
};

Function flatten_function(const Program& program, int program_index);
