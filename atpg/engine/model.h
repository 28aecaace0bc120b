#pragma once

#include <cstdint>
#include <map>
#include <string>
#include <vector>

// VALUES

// Dual-rail word of 64 patterns: a bit set in zero means "can be 0", in one "can be 1".
// Known 0 is (1,0), known 1 is (0,1), X is (1,1).
struct Word {
    uint64_t zero = ~0ull;
    uint64_t one = ~0ull;
};

inline Word known_word(uint64_t bits) { return Word{~bits, bits}; }
inline Word const_word(int value) { return value ? Word{0, ~0ull} : Word{~0ull, 0}; }
inline Word not_word(Word a) { return Word{a.one, a.zero}; }
inline Word and_word(Word a, Word b) { return Word{a.zero | b.zero, a.one & b.one}; }
inline Word or_word(Word a, Word b) { return Word{a.zero & b.zero, a.one | b.one}; }
inline Word xor_word(Word a, Word b)
{
    return Word{(a.zero & b.zero) | (a.one & b.one), (a.one & b.zero) | (a.zero & b.one)};
}
inline Word merge_word(Word a, Word b) { return Word{a.zero | b.zero, a.one | b.one}; }
inline uint64_t known0(Word a) { return a.zero & ~a.one; }
inline uint64_t known1(Word a) { return a.one & ~a.zero; }
inline uint64_t unknown(Word a) { return a.zero & a.one; }
inline bool same_word(Word a, Word b) { return a.zero == b.zero && a.one == b.one; }

// CELL PROGRAMS

enum OpCode : uint8_t { OP_NOT, OP_AND, OP_OR, OP_XOR, OP_COPY, OP_ZERO, OP_ONE };

struct Op {
    OpCode code;
    uint16_t target;
    uint16_t left;
    uint16_t right;
};

// Registers 0..pin_count-1 hold the pins, temporaries follow.
struct Program {
    std::vector<Op> ops;
    int registers = 0;
    std::vector<int> output_register;  // per pin, -1 for inputs
};

enum class CellClass { comb, sdff_rise, sdff_fall, dff_asr, latch_low, icg, tie, macro };

enum class GateKind { other, buffer, inverter, and_gate, nand_gate, or_gate, nor_gate };

struct CellType {
    std::string name;
    CellClass cls = CellClass::comb;
    std::vector<std::string> pins;
    std::vector<bool> output;
    int real_pins = 0;  // the ICG gets one extra pin for its enable
    std::map<std::string, int> pin_index;
    std::map<std::string, std::string> functions;
    Program program;
    GateKind kind = GateKind::other;

    int pin(const std::string &name) const
    {
        auto it = pin_index.find(name);
        return it == pin_index.end() ? -1 : it->second;
    }
};

// NETLIST

enum class PortRole { clock, test_mode, scan_en, scan_in, scan_out, reset, trst, driven, free_in, masked };

enum Clock { CLK = 0, REG_CLK = 1, TCK = 2, NO_CLOCK = 3 };

struct Port {
    std::string name;
    bool input = true;
    PortRole role = PortRole::free_in;
    std::string detail;  // clock name, reset name, chain index
    int net = -1;
    int driven = -1;     // index among the driven inputs
};

struct Instance {
    std::string name;
    int type = -1;
    std::vector<int> nets;  // per type pin, -1 unconnected
    std::vector<std::pair<std::string, int>> bus_pins;  // macros only
};

struct Gate {
    int instance;
    int level = 0;
};

struct Flop {
    int instance;
    int state_net = -1;  // net driven by QN
    int d = -1, se = -1, si = -1;
    int d_pin = -1, se_pin = -1, si_pin = -1;
    int clock = NO_CLOCK;
    bool fall = false;
    int enable_net = -1;  // clock-gate enable, -1 if ungated
    int chain = -1, position = -1;
    int inv_in = 0, inv_out = 0;
    int unload_key = 0;
    int control = 0;  // CONTROL_HOLD or CONTROL_BYPASS: keeps its load through the capture
    int bypass_macro = -1;
};

enum ControlRole { CONTROL_NONE = 0, CONTROL_HOLD = 1, CONTROL_BYPASS = 2 };

struct Macro {
    int instance;
    bool single_port = false;  // fakeram7: clk ce we addr wd rd
    std::vector<int> read_addr, write_addr, write_data, write_mask, read_data;
    int read_enable = -1, write_enable = -1, chip_enable = -1;
};

struct Chain {
    int index;
    int length;
    std::string scan_in, scan_out;
    std::vector<int> flops;  // flop index per position
    std::vector<std::string> lockups;
};

struct Fanout {
    enum Kind { gate, flop, macro } kind;
    int index;
    int pin;
};

struct Model {
    std::string design;
    std::vector<std::pair<std::string, long>> counts;
    std::vector<Port> ports;
    std::vector<std::string> net_names;
    std::vector<CellType> types;
    std::map<std::string, int> type_index;
    std::vector<Instance> instances;
    std::map<std::string, int> instance_index;
    std::vector<bool> clock_net;
    std::map<std::string, std::pair<int, bool>> domains;
    std::vector<Chain> chains;

    // derived
    int net_count = 0;
    std::vector<Gate> gates;  // levelized
    std::vector<int> gate_of_instance;
    std::vector<Flop> flops;
    std::vector<int> flop_of_instance;
    std::vector<Macro> macros;
    std::vector<int> macro_of_instance;
    std::vector<std::vector<Fanout>> fanout;
    std::vector<int> driver_instance, driver_pin;
    std::vector<int> net_level;
    int max_level = 0;
    std::vector<int> port_of_net;
    std::vector<int> lockup_instances;
    std::vector<int> clock_flops[3];
    int rst_net = -1, reg_rst_net = -1, test_mode_net = -1, scan_en_net = -1;
    std::vector<int> driven_ports;  // inputs held at one value a pattern, as the resets are
    std::vector<int> bypass_flop;  // per macro, -1 without a bypass
    std::vector<bool> spare;       // per instance, listed spare cells: constant-clocked flops, faults unused
    int spare_count = 0;

    // Multicycle paths: input pins that may be read at a pulse only when the net did not change
    // at the pulse before, bit per pin of each instance
    std::vector<uint32_t> through_pins;
    std::vector<uint8_t> through_net;
    std::vector<int> through_net_list;
    int through_count = 0;
    bool through(int instance, int pin) const { return !through_pins.empty() && ((through_pins[instance] >> pin) & 1); }

    bool is_flop(int instance) const { return flop_of_instance[instance] >= 0; }
    const CellType &type_of(int instance) const { return types[instances[instance].type]; }
};

void read_model(const std::string &path, Model &model);
void read_masks(const std::string &path, Model &model, std::vector<std::vector<bool>> &masked);
void evaluate_program(const Program &program, Word *registers);
const char *clock_name(int clock);
int clock_from_name(const std::string &name);
