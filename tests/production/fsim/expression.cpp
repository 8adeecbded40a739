// ============================================================================
// expression.cpp      Boolean functions as stack programs
// ============================================================================

#include "expression.h"

#include "common.h"

#include <cctype>
#include <memory>

namespace {

// ----------------------------------------------------------------------------
// Syntax tree
// ----------------------------------------------------------------------------

struct Node {
    enum Kind { Variable, Constant, Not, And, Or, Xor } kind;
    std::string                        name;
    bool                               value = false;
    std::vector<std::unique_ptr<Node>> operands;
};

using NodePointer = std::unique_ptr<Node>;

NodePointer make(Node::Kind kind) {
    auto node = std::make_unique<Node>();
    node->kind = kind;
    return node;
}

// Liberty precedence from high to low: inversion, XOR, AND, OR
class FunctionParser {
public:
    FunctionParser(const std::string& text, const std::string& where) : text_(text), where_(where) {}

    NodePointer parse() {
        auto node = parse_or();
        skip();
        if (position_ != text_.size()) error("unexpected text");
        return node;
    }

private:
    const std::string& text_;
    std::string        where_;
    size_t             position_ = 0;

    [[noreturn]] void error(const std::string& message) {
        fail(where_ + ": " + message + " in function \"" + text_ + "\" at " + std::to_string(position_));
    }

    void skip() {
        while (position_ < text_.size() && std::isspace(static_cast<unsigned char>(text_[position_]))) ++position_;
    }

    bool starts_operand() {
        skip();
        if (position_ >= text_.size()) return false;
        char c = text_[position_];
        return c == '(' || c == '!' || std::isalnum(static_cast<unsigned char>(c)) || c == '_';
    }

    NodePointer parse_or() {
        auto left = parse_and();
        while (true) {
            skip();
            if (position_ < text_.size() && (text_[position_] == '+' || text_[position_] == '|')) {
                ++position_;
                auto node = make(Node::Or);
                node->operands.push_back(std::move(left));
                node->operands.push_back(parse_and());
                left = std::move(node);
            } else {
                return left;
            }
        }
    }

    NodePointer parse_and() {
        auto left = parse_xor();
        while (true) {
            skip();
            bool explicit_operator =
                position_ < text_.size() && (text_[position_] == '*' || text_[position_] == '&');
            if (explicit_operator) ++position_;
            if (!explicit_operator && !starts_operand()) return left;
            auto node = make(Node::And);
            node->operands.push_back(std::move(left));
            node->operands.push_back(parse_xor());
            left = std::move(node);
        }
    }

    NodePointer parse_xor() {
        auto left = parse_unary();
        while (true) {
            skip();
            if (position_ < text_.size() && text_[position_] == '^') {
                ++position_;
                auto node = make(Node::Xor);
                node->operands.push_back(std::move(left));
                node->operands.push_back(parse_unary());
                left = std::move(node);
            } else {
                return left;
            }
        }
    }

    NodePointer parse_unary() {
        skip();
        if (position_ < text_.size() && text_[position_] == '!') {
            ++position_;
            auto node = make(Node::Not);
            node->operands.push_back(parse_unary());
            return node;
        }
        auto node = parse_primary();
        while (true) {
            skip();
            if (position_ < text_.size() && text_[position_] == '\'') {
                ++position_;
                auto inverted = make(Node::Not);
                inverted->operands.push_back(std::move(node));
                node = std::move(inverted);
            } else {
                return node;
            }
        }
    }

    NodePointer parse_primary() {
        skip();
        if (position_ >= text_.size()) error("missing operand");
        char c = text_[position_];
        if (c == '(') {
            ++position_;
            auto node = parse_or();
            skip();
            if (position_ >= text_.size() || text_[position_] != ')') error("missing ')'");
            ++position_;
            return node;
        }
        size_t start = position_;
        while (position_ < text_.size() &&
               (std::isalnum(static_cast<unsigned char>(text_[position_])) || text_[position_] == '_' ||
                text_[position_] == '[' || text_[position_] == ']')) {
            ++position_;
        }
        if (start == position_) error("unexpected character");
        std::string name = text_.substr(start, position_ - start);
        if (name == "0" || name == "1") {
            auto node = make(Node::Constant);
            node->value = name == "1";
            return node;
        }
        auto node = make(Node::Variable);
        node->name = name;
        return node;
    }
};

// ----------------------------------------------------------------------------
// Code generation
// ----------------------------------------------------------------------------

// A sum (!S*A)+(S*B) becomes a multiplexer, which keeps a known output
// when S is X and both data inputs agree, as the kit's multiplexer does
bool match_mux(const Node& node, const Node*& select, const Node*& zero_input, const Node*& one_input) {
    if (node.kind != Node::Or) return false;
    const Node& left = *node.operands[0];
    const Node& right = *node.operands[1];
    if (left.kind != Node::And || right.kind != Node::And) return false;
    for (int left_index = 0; left_index < 2; ++left_index) {
        for (int right_index = 0; right_index < 2; ++right_index) {
            const Node& a = *left.operands[left_index];
            const Node& b = *right.operands[right_index];
            const Node* plain = nullptr;
            const Node* inverted = nullptr;
            bool left_inverted = false;
            if (a.kind == Node::Not && a.operands[0]->kind == Node::Variable && b.kind == Node::Variable &&
                a.operands[0]->name == b.name) {
                inverted = &a;
                plain = &b;
                left_inverted = true;
            } else if (b.kind == Node::Not && b.operands[0]->kind == Node::Variable &&
                       a.kind == Node::Variable && b.operands[0]->name == a.name) {
                inverted = &b;
                plain = &a;
            } else {
                continue;
            }
            (void)inverted;
            select = plain;
            const Node* left_other = left.operands[1 - left_index].get();
            const Node* right_other = right.operands[1 - right_index].get();
            zero_input = left_inverted ? left_other : right_other;
            one_input = left_inverted ? right_other : left_other;
            return true;
        }
    }
    return false;
}

struct Generator {
    const std::function<int(const std::string&)>& resolve;
    std::string                                   where;
    Program                                       program;
    int                                           depth = 0;

    void push(int16_t code, int change) {
        program.codes.push_back(code);
        depth += change;
        if (depth > program.depth) program.depth = depth;
    }

    void emit(const Node& node) {
        const Node* select = nullptr;
        const Node* zero_input = nullptr;
        const Node* one_input = nullptr;
        if (match_mux(node, select, zero_input, one_input)) {
            emit(*zero_input);
            emit(*one_input);
            emit(*select);
            push(OP_MUX, -2);
            return;
        }
        switch (node.kind) {
            case Node::Variable: {
                int index = resolve(node.name);
                if (index < 0) fail(where + ": unknown name '" + node.name + "' in function");
                push(static_cast<int16_t>(index), 1);
                break;
            }
            case Node::Constant:
                push(node.value ? OP_ONE : OP_ZERO, 1);
                break;
            case Node::Not:
                emit(*node.operands[0]);
                push(OP_NOT, 0);
                break;
            case Node::And:
            case Node::Or:
            case Node::Xor:
                emit(*node.operands[0]);
                emit(*node.operands[1]);
                push(node.kind == Node::And ? OP_AND : node.kind == Node::Or ? OP_OR : OP_XOR, -1);
                break;
        }
    }
};

}  // namespace

Program compile_function(const std::string& function, const std::function<int(const std::string&)>& resolve,
                         const std::string& where) {
    FunctionParser parser(function, where);
    auto tree = parser.parse();
    Generator generator{resolve, where, {}, 0};
    generator.emit(*tree);
    if (generator.program.depth > 16) fail(where + ": function too deep");
    return generator.program;
}

// ----------------------------------------------------------------------------
// Flat forms
// ----------------------------------------------------------------------------

namespace {

struct Term {
    int               code;     // an opcode, or an input index for leaves
    std::vector<Term> operands;
};

Term invert(Term term) {
    switch (term.code) {
        case OP_NOT: return term.operands[0];
        case OP_AND:
        case OP_OR: {
            Term result{term.code == OP_AND ? OP_OR : OP_AND, {}};
            for (auto& operand : term.operands) result.operands.push_back(invert(operand));
            return result;
        }
        case OP_XOR:
            term.operands[0] = invert(term.operands[0]);
            return term;
        case OP_MUX:
            term.operands[0] = invert(term.operands[0]);
            term.operands[1] = invert(term.operands[1]);
            return term;
        default:
            return Term{OP_NOT, {term}};
    }
}

// Pushes inversions to the leaves and merges nested AND and OR
Term normalise(const Term& term) {
    if (term.code == OP_NOT) {
        const Term& inner = term.operands[0];
        if (inner.code >= 0 || inner.code == OP_ZERO || inner.code == OP_ONE || inner.code == OP_X ||
            inner.code == OP_TRI) {
            return Term{OP_NOT, {normalise(inner)}};
        }
        return normalise(invert(normalise(inner)));
    }
    Term result{term.code, {}};
    for (const auto& operand : term.operands) {
        Term child = normalise(operand);
        if ((term.code == OP_AND || term.code == OP_OR || term.code == OP_XOR) && child.code == term.code) {
            result.operands.insert(result.operands.end(), child.operands.begin(), child.operands.end());
        } else {
            result.operands.push_back(child);
        }
    }
    return result;
}

bool literal(const Term& term, int& input, int& inverted) {
    if (term.code >= 0) {
        input = term.code;
        inverted = 0;
        return true;
    }
    if (term.code == OP_NOT && term.operands[0].code >= 0) {
        input = term.operands[0].code;
        inverted = 1;
        return true;
    }
    return false;
}

bool add_literal(Function& function, const Term& term) {
    int input = 0;
    int inverted = 0;
    if (!literal(term, input, inverted) || function.literal_count >= MAXIMUM_LITERALS) return false;
    function.input[function.literal_count] = static_cast<uint8_t>(input);
    function.inverted[function.literal_count] = static_cast<uint8_t>(inverted);
    ++function.literal_count;
    return true;
}

bool two_level(Function& function, const Term& term, int outer, int inner) {
    const std::vector<Term> single{term};
    const std::vector<Term>& groups = term.code == outer ? term.operands : single;
    for (const auto& group : groups) {
        if (group.code == inner) {
            for (const auto& operand : group.operands) {
                if (!add_literal(function, operand)) return false;
            }
        } else if (!add_literal(function, group)) {
            return false;
        }
        function.group_end[function.group_count++] = function.literal_count;
    }
    return true;
}

}  // namespace

Function flatten_function(const Program& program, int program_index) {
    std::vector<Term> stack;
    for (auto code : program.codes) {
        if (code >= 0 || code == OP_ZERO || code == OP_ONE || code == OP_X) {
            stack.push_back(Term{code, {}});
            continue;
        }
        int arity = code == OP_NOT ? 1 : code == OP_MUX ? 3 : 2;
        Term term{code, {}};
        term.operands.assign(stack.end() - arity, stack.end());
        stack.resize(stack.size() - arity);
        stack.push_back(term);
    }
    Term term = normalise(stack.back());

    Function function;
    function.program = program_index;
    if (term.code == OP_XOR) {
        function.kind = Function::Xor;
        for (const auto& operand : term.operands) {
            if (!add_literal(function, operand)) return Function{Function::Generic, 0, 0, {}, {}, {}, program_index};
        }
        return function;
    }
    if (term.code == OP_MUX) {
        function.kind = Function::Mux;
        for (const auto& operand : term.operands) {
            if (!add_literal(function, operand)) return Function{Function::Generic, 0, 0, {}, {}, {}, program_index};
        }
        return function;
    }
    function.kind = Function::SumOfProducts;
    if (two_level(function, term, OP_OR, OP_AND)) return function;
    function = Function();
    function.program = program_index;
    function.kind = Function::ProductOfSums;
    if (two_level(function, term, OP_AND, OP_OR)) return function;
    function = Function();
    function.program = program_index;
    return function;
}
