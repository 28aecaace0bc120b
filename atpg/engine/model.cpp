#include "model.h"

#include <algorithm>
#include <cstdio>
#include <fstream>
#include <sstream>
#include <stdexcept>

const char *clock_name(int clock)
{
    static const char *names[] = {"clk", "reg_clk", "tck", "none"};
    return names[clock];
}

int clock_from_name(const std::string &name)
{
    if (name == "clk") return CLK;
    if (name == "reg_clk") return REG_CLK;
    if (name == "tck") return TCK;
    return NO_CLOCK;
}

void evaluate_program(const Program &program, Word *reg)
{
    for (const Op &op : program.ops) {
        switch (op.code) {
        case OP_NOT: reg[op.target] = not_word(reg[op.left]); break;
        case OP_AND: reg[op.target] = and_word(reg[op.left], reg[op.right]); break;
        case OP_OR: reg[op.target] = or_word(reg[op.left], reg[op.right]); break;
        case OP_XOR: reg[op.target] = xor_word(reg[op.left], reg[op.right]); break;
        case OP_COPY: reg[op.target] = reg[op.left]; break;
        case OP_ZERO: reg[op.target] = const_word(0); break;
        case OP_ONE: reg[op.target] = const_word(1); break;
        }
    }
}

// EXPRESSION COMPILER

namespace {

struct Expression {
    std::string atom;  // pin name, "0", "1" or operator
    std::vector<Expression> args;
};

Expression parse_expression(const std::vector<std::string> &tokens, size_t &at)
{
    if (at >= tokens.size()) throw std::runtime_error("truncated function");
    Expression e;
    if (tokens[at] != "(") {
        e.atom = tokens[at++];
        return e;
    }
    at++;
    e.atom = tokens[at++];
    while (at < tokens.size() && tokens[at] != ")") e.args.push_back(parse_expression(tokens, at));
    if (at >= tokens.size()) throw std::runtime_error("unbalanced function");
    at++;
    return e;
}

std::vector<std::string> tokenize(const std::string &text)
{
    std::vector<std::string> tokens;
    std::string current;
    for (char c : text) {
        if (c == '(' || c == ')' || c == ' ' || c == '\t') {
            if (!current.empty()) tokens.push_back(current), current.clear();
            if (c == '(' || c == ')') tokens.push_back(std::string(1, c));
        } else {
            current += c;
        }
    }
    if (!current.empty()) tokens.push_back(current);
    return tokens;
}

int compile_expression(const Expression &e, const CellType &type, Program &program)
{
    if (e.args.empty()) {
        int target = program.registers++;
        if (e.atom == "0") {
            program.ops.push_back({OP_ZERO, (uint16_t)target, 0, 0});
        } else if (e.atom == "1") {
            program.ops.push_back({OP_ONE, (uint16_t)target, 0, 0});
        } else {
            int pin = type.pin(e.atom);
            if (pin < 0) throw std::runtime_error("unknown pin " + e.atom + " in " + type.name);
            program.registers--;
            return pin;
        }
        return target;
    }
    std::vector<int> operands;
    for (const Expression &a : e.args) operands.push_back(compile_expression(a, type, program));
    OpCode code;
    if (e.atom == "not") {
        int target = program.registers++;
        program.ops.push_back({OP_NOT, (uint16_t)target, (uint16_t)operands[0], 0});
        return target;
    } else if (e.atom == "and") {
        code = OP_AND;
    } else if (e.atom == "or") {
        code = OP_OR;
    } else if (e.atom == "xor") {
        code = OP_XOR;
    } else {
        throw std::runtime_error("unknown operator " + e.atom);
    }
    int result = operands[0];
    for (size_t i = 1; i < operands.size(); i++) {
        int target = program.registers++;
        program.ops.push_back({code, (uint16_t)target, (uint16_t)result, (uint16_t)operands[i]});
        result = target;
    }
    return result;
}

// Gate kinds for collapsing, read from the expression shape
bool all_pins(const Expression &e, bool negated)
{
    for (const Expression &a : e.args) {
        if (negated) {
            if (a.atom != "not" || a.args.size() != 1 || !a.args[0].args.empty()) return false;
        } else if (!a.args.empty()) {
            return false;
        }
    }
    return e.args.size() >= 2;
}

GateKind gate_kind(const Expression &e)
{
    if (e.args.empty()) return (e.atom == "0" || e.atom == "1") ? GateKind::other : GateKind::buffer;
    if (e.atom == "not" && e.args[0].args.empty()) return GateKind::inverter;
    if (e.atom == "not" && e.args[0].atom == "and" && all_pins(e.args[0], false)) return GateKind::nand_gate;
    if (e.atom == "not" && e.args[0].atom == "or" && all_pins(e.args[0], false)) return GateKind::nor_gate;
    if (e.atom == "and" && all_pins(e, false)) return GateKind::and_gate;
    if (e.atom == "or" && all_pins(e, false)) return GateKind::or_gate;
    if (e.atom == "or" && all_pins(e, true)) return GateKind::nand_gate;
    if (e.atom == "and" && all_pins(e, true)) return GateKind::nor_gate;
    return GateKind::other;
}

void compile_type(CellType &type)
{
    Program &program = type.program;
    program.registers = (int)type.pins.size();
    program.output_register.assign(type.pins.size(), -1);
    int outputs = 0;
    for (size_t p = 0; p < type.pins.size(); p++) outputs += type.output[p];

    if (type.cls == CellClass::comb || type.cls == CellClass::tie) {
        for (size_t p = 0; p < type.pins.size(); p++) {
            if (!type.output[p]) continue;
            auto it = type.functions.find(type.pins[p]);
            if (it == type.functions.end()) throw std::runtime_error("no function for " + type.name + " " + type.pins[p]);
            auto tokens = tokenize(it->second);
            size_t at = 0;
            Expression e = parse_expression(tokens, at);
            int reg = compile_expression(e, type, program);
            if (reg == (int)p) throw std::runtime_error("output feeds itself in " + type.name);
            program.output_register[p] = reg;
            if (outputs == 1 && type.cls == CellClass::comb) type.kind = gate_kind(e);
        }
    } else if (type.cls == CellClass::latch_low) {
        // Lockup latches pass D in a zero-delay capture
        program.output_register[type.pin("Q")] = type.pin("D");
        type.kind = GateKind::buffer;
    } else if (type.cls == CellClass::icg) {
        // Extra pin carries ENA | SE to the gated flops, GCLK follows CLK as data
        int enable = (int)type.pins.size();
        type.pins.push_back("_EN");
        type.output.push_back(true);
        type.pin_index["_EN"] = enable;
        program.registers = (int)type.pins.size();
        program.output_register.assign(type.pins.size(), -1);
        program.output_register[type.pin("GCLK")] = type.pin("CLK");
        int target = program.registers++;
        program.ops.push_back({OP_OR, (uint16_t)target, (uint16_t)type.pin("ENA"), (uint16_t)type.pin("SE")});
        program.output_register[enable] = target;
    }
}

}  // namespace

// READER

void read_model(const std::string &path, Model &m)
{
    std::ifstream in(path);
    if (!in) throw std::runtime_error("cannot open " + path);
    std::string line;
    std::vector<std::pair<std::string, std::string>> domain_lines;
    std::vector<std::vector<std::string>> scancells;
    std::vector<std::vector<std::string>> control_lines;
    std::vector<std::string> spare_lines;
    std::map<std::string, int> net_by_name;
    bool ended = false;
    int line_number = 0;
    while (std::getline(in, line)) {
        line_number++;
        if (line.empty() || line[0] == '#') continue;
        std::istringstream s(line);
        std::string key;
        s >> key;
        if (key == "design") {
            s >> m.design;
        } else if (key == "count") {
            std::string kind;
            long number;
            s >> kind >> number;
            m.counts.push_back({kind, number});
        } else if (key == "port") {
            Port port;
            std::string dir, role;
            s >> port.name >> dir >> role;
            port.input = dir == "in";
            std::string head = role.substr(0, role.find(':'));
            if (role.find(':') != std::string::npos) port.detail = role.substr(role.find(':') + 1);
            if (head == "clock") port.role = PortRole::clock;
            else if (head == "test_mode") port.role = PortRole::test_mode;
            else if (head == "scan_en") port.role = PortRole::scan_en;
            else if (head == "scan_in") port.role = PortRole::scan_in;
            else if (head == "scan_out") port.role = PortRole::scan_out;
            else if (head == "reset") port.role = PortRole::reset;
            else if (head == "trst") port.role = PortRole::trst;
            else if (head == "driven") port.role = PortRole::driven;
            else if (head == "free") port.role = PortRole::free_in;
            else if (head == "masked") port.role = PortRole::masked;
            else throw std::runtime_error("unknown port role " + role);
            m.ports.push_back(port);
        } else if (key == "net") {
            int index;
            std::string name;
            s >> index >> name;
            if (index != (int)m.net_names.size()) throw std::runtime_error("net index out of order at line " + std::to_string(line_number));
            m.net_names.push_back(name);
            net_by_name[name] = index;
        } else if (key == "type") {
            CellType type;
            std::string cls, pin;
            s >> type.name >> cls;
            if (cls == "comb") type.cls = CellClass::comb;
            else if (cls == "sdff_rise") type.cls = CellClass::sdff_rise;
            else if (cls == "sdff_fall") type.cls = CellClass::sdff_fall;
            else if (cls == "dff_asr") type.cls = CellClass::dff_asr;
            else if (cls == "latch_low") type.cls = CellClass::latch_low;
            else if (cls == "icg") type.cls = CellClass::icg;
            else if (cls == "tie") type.cls = CellClass::tie;
            else if (cls == "macro") type.cls = CellClass::macro;
            else throw std::runtime_error("unknown cell class " + cls);
            while (s >> pin) {
                size_t colon = pin.rfind(':');
                std::string name = pin.substr(0, colon), dir = pin.substr(colon + 1);
                type.pin_index[name] = (int)type.pins.size();
                type.pins.push_back(name);
                type.output.push_back(dir == "out" || dir == "output");
            }
            type.real_pins = (int)type.pins.size();
            m.type_index[type.name] = (int)m.types.size();
            m.types.push_back(type);
        } else if (key == "func") {
            std::string type, pin, rest;
            s >> type >> pin;
            std::getline(s, rest);
            m.types.at(m.type_index.at(type)).functions[pin] = rest;
        } else if (key == "inst") {
            Instance inst;
            int index;
            std::string type, pair;
            s >> index >> inst.name >> type;
            if (index != (int)m.instances.size()) throw std::runtime_error("instance index out of order at line " + std::to_string(line_number));
            auto it = m.type_index.find(type);
            if (it == m.type_index.end()) throw std::runtime_error("unknown cell type " + type);
            inst.type = it->second;
            const CellType &t = m.types[inst.type];
            inst.nets.assign(t.pins.size(), -1);
            while (s >> pair) {
                size_t eq = pair.rfind('=');
                std::string pin = pair.substr(0, eq), net = pair.substr(eq + 1);
                int p = t.pin(pin);
                if (p < 0) throw std::runtime_error("unknown pin " + pin + " on " + inst.name);
                inst.nets[p] = net == "-" ? -1 : std::stoi(net);
            }
            m.instance_index[inst.name] = index;
            m.instances.push_back(inst);
        } else if (key == "clocknet") {
            int net;
            s >> net;
            if ((int)m.clock_net.size() <= net) m.clock_net.resize(net + 1, false);
            m.clock_net[net] = true;
        } else if (key == "domain") {
            std::string inst, clock, edge;
            s >> inst >> clock >> edge;
            domain_lines.push_back({inst, clock + " " + edge});
        } else if (key == "chain") {
            Chain chain;
            s >> chain.index >> chain.length >> chain.scan_in >> chain.scan_out;
            chain.flops.assign(chain.length, -1);
            m.chains.push_back(chain);
        } else if (key == "scancell") {
            std::vector<std::string> fields;
            std::string f;
            while (s >> f) fields.push_back(f);
            scancells.push_back(fields);
        } else if (key == "control") {
            std::vector<std::string> fields;
            std::string f;
            while (s >> f) fields.push_back(f);
            if (fields.size() < 2 || (fields[1] != "hold" && fields[1] != "bypass") || (fields[1] == "bypass") != (fields.size() == 3))
                throw std::runtime_error("unparsed control line " + std::to_string(line_number) + ": " + line);
            control_lines.push_back(fields);
        } else if (key == "spare") {
            std::string name, rest;
            s >> name;
            if (name.empty() || (s >> rest)) throw std::runtime_error("unparsed spare line " + std::to_string(line_number) + ": " + line);
            spare_lines.push_back(name);
        } else if (key == "end") {
            ended = true;
        } else {
            throw std::runtime_error("unparsed line " + std::to_string(line_number) + ": " + line);
        }
    }
    if (!ended) throw std::runtime_error("model has no end line (truncated?)");

    // Types
    for (CellType &t : m.types) compile_type(t);

    // Nets, including one virtual enable net per clock gate
    m.net_count = (int)m.net_names.size();
    for (Instance &inst : m.instances) {
        const CellType &t = m.types[inst.type];
        if (t.cls == CellClass::icg) {
            inst.nets.resize(t.pins.size(), -1);
            inst.nets[t.pin("_EN")] = m.net_count++;
            m.net_names.push_back(inst.name + "/_EN");
        }
    }
    m.clock_net.resize(m.net_count, false);
    m.port_of_net.assign(m.net_count, -1);
    for (size_t i = 0; i < m.ports.size(); i++) {
        Port &p = m.ports[i];
        auto it = net_by_name.find(p.name);
        if (it == net_by_name.end()) throw std::runtime_error("no net for port " + p.name);
        p.net = it->second;
        m.port_of_net[p.net] = (int)i;
        if (p.role == PortRole::reset && p.detail == "rst_n") m.rst_net = p.net;
        if (p.role == PortRole::reset && p.detail == "reg_rst_n") m.reg_rst_net = p.net;
        if (p.role == PortRole::test_mode) m.test_mode_net = p.net;
        if (p.role == PortRole::scan_en) m.scan_en_net = p.net;
        if (p.role == PortRole::driven) {
            if (!p.input) throw std::runtime_error("driven port " + p.name + " is an output");
            p.driven = (int)m.driven_ports.size();
            m.driven_ports.push_back((int)i);
        }
    }

    // Drivers and fanout
    m.driver_instance.assign(m.net_count, -1);
    m.driver_pin.assign(m.net_count, -1);
    m.fanout.assign(m.net_count, {});
    m.gate_of_instance.assign(m.instances.size(), -1);
    m.flop_of_instance.assign(m.instances.size(), -1);
    m.macro_of_instance.assign(m.instances.size(), -1);
    for (size_t i = 0; i < m.instances.size(); i++) {
        const Instance &inst = m.instances[i];
        const CellType &t = m.types[inst.type];
        for (size_t p = 0; p < t.pins.size(); p++) {
            int net = inst.nets[p];
            if (net < 0 || !t.output[p]) continue;
            if (m.driver_instance[net] >= 0) throw std::runtime_error("net " + m.net_names[net] + " has two drivers");
            m.driver_instance[net] = (int)i;
            m.driver_pin[net] = (int)p;
        }
    }

    // Spare cells. A spare flop's clock is tied, so it holds one unknown value through every
    // pattern and is left out of the flops; its outputs drive nothing.
    m.spare.assign(m.instances.size(), false);
    for (const std::string &name : spare_lines) {
        auto it = m.instance_index.find(name);
        if (it == m.instance_index.end()) throw std::runtime_error("spare record for unknown instance " + name);
        if (m.spare[it->second]) throw std::runtime_error("spare record repeated for " + name);
        m.spare[it->second] = true;
        m.spare_count++;
    }

    // Flops and macros
    for (auto &d : domain_lines) {
        auto it = m.instance_index.find(d.first);
        if (it == m.instance_index.end()) throw std::runtime_error("domain for unknown instance " + d.first);
        std::string clock = d.second.substr(0, d.second.find(' '));
        bool fall = d.second.substr(d.second.find(' ') + 1) == "fall";
        m.domains[d.first] = {clock_from_name(clock), fall};
    }
    for (size_t i = 0; i < m.instances.size(); i++) {
        const Instance &inst = m.instances[i];
        const CellType &t = m.types[inst.type];
        if ((t.cls == CellClass::sdff_rise || t.cls == CellClass::sdff_fall || t.cls == CellClass::dff_asr) && m.spare[i]) {
            if (m.domains.count(inst.name)) throw std::runtime_error("spare flop " + inst.name + " has a clock domain");
            for (size_t p = 0; p < t.pins.size(); p++)
                if (t.output[p] && inst.nets[p] >= 0) m.driver_instance[inst.nets[p]] = -1;
        } else if (t.cls == CellClass::sdff_rise || t.cls == CellClass::sdff_fall || t.cls == CellClass::dff_asr) {
            Flop f;
            f.instance = (int)i;
            f.state_net = inst.nets[t.pin("QN")];
            f.d_pin = t.pin("D");
            f.d = inst.nets[f.d_pin];
            if (t.cls != CellClass::dff_asr) {
                f.se_pin = t.pin("SE");
                f.si_pin = t.pin("SI");
                f.se = inst.nets[f.se_pin];
                f.si = inst.nets[f.si_pin];
            }
            auto d = m.domains.find(inst.name);
            if (d == m.domains.end()) throw std::runtime_error("no domain for flop " + inst.name);
            f.clock = d->second.first;
            f.fall = t.cls == CellClass::sdff_fall;
            if (f.fall != d->second.second) throw std::runtime_error("edge of " + inst.name + " disagrees with its cell");
            m.flop_of_instance[i] = (int)m.flops.size();
            m.flops.push_back(f);
        } else if (t.cls == CellClass::macro) {
            Macro mac;
            mac.instance = (int)i;
            mac.single_port = t.pin("ce_in") >= 0;
            auto bus = [&](const std::string &base, std::vector<int> &nets) {
                for (int b = 0;; b++) {
                    int p = t.pin(base + "[" + std::to_string(b) + "]");
                    if (p < 0) break;
                    nets.push_back(inst.nets[p]);
                }
            };
            auto single = [&](const std::string &name) {
                int p = t.pin(name);
                return p < 0 ? -1 : inst.nets[p];
            };
            if (mac.single_port) {
                bus("addr_in", mac.read_addr);
                mac.write_addr = mac.read_addr;
                bus("wd_in", mac.write_data);
                bus("rd_out", mac.read_data);
                mac.chip_enable = single("ce_in");
                mac.write_enable = single("we_in");
            } else {
                bus("raddr_in", mac.read_addr);
                bus("waddr_in", mac.write_addr);
                bus("wdata_in", mac.write_data);
                bus("wmask_in", mac.write_mask);
                bus("rdata_out", mac.read_data);
                mac.read_enable = single("ren_in");
                mac.write_enable = single("wen_in");
            }
            if (mac.read_data.empty() || mac.write_data.empty()) throw std::runtime_error("macro pins not found on " + inst.name);
            m.macro_of_instance[i] = (int)m.macros.size();
            m.macros.push_back(mac);
        } else if (t.cls == CellClass::latch_low) {
            m.lockup_instances.push_back((int)i);
        }
    }

    // Gates and their fanout
    std::vector<int> gate_instances;
    for (size_t i = 0; i < m.instances.size(); i++) {
        CellClass c = m.types[m.instances[i].type].cls;
        if (c == CellClass::comb || c == CellClass::latch_low || c == CellClass::icg || c == CellClass::tie) gate_instances.push_back((int)i);
    }
    for (int i : gate_instances) {
        const Instance &inst = m.instances[i];
        const CellType &t = m.types[inst.type];
        for (size_t p = 0; p < t.pins.size(); p++)
            if (!t.output[p] && inst.nets[p] >= 0) m.fanout[inst.nets[p]].push_back({Fanout::gate, i, (int)p});
    }
    for (size_t f = 0; f < m.flops.size(); f++) {
        const Instance &inst = m.instances[m.flops[f].instance];
        const CellType &t = m.types[inst.type];
        for (size_t p = 0; p < t.pins.size(); p++)
            if (!t.output[p] && inst.nets[p] >= 0) m.fanout[inst.nets[p]].push_back({Fanout::flop, (int)f, (int)p});
    }
    for (size_t k = 0; k < m.macros.size(); k++) {
        const Instance &inst = m.instances[m.macros[k].instance];
        const CellType &t = m.types[inst.type];
        for (size_t p = 0; p < t.pins.size(); p++)
            if (!t.output[p] && inst.nets[p] >= 0) m.fanout[inst.nets[p]].push_back({Fanout::macro, (int)k, (int)p});
    }

    // Levelize (Kahn order over gate outputs)
    m.net_level.assign(m.net_count, 0);
    std::vector<int> pending(m.instances.size(), 0);
    std::vector<int> ready;
    for (int i : gate_instances) {
        const Instance &inst = m.instances[i];
        const CellType &t = m.types[inst.type];
        for (size_t p = 0; p < t.pins.size(); p++) {
            int net = inst.nets[p];
            if (t.output[p] || net < 0) continue;
            int d = m.driver_instance[net];
            if (d >= 0) {
                CellClass c = m.types[m.instances[d].type].cls;
                if (c == CellClass::comb || c == CellClass::latch_low || c == CellClass::icg || c == CellClass::tie) pending[i]++;
            }
        }
        if (pending[i] == 0) ready.push_back(i);
    }
    std::vector<int> order;
    std::vector<bool> placed(m.instances.size(), false);
    while (!ready.empty()) {
        int i = ready.back();
        ready.pop_back();
        placed[i] = true;
        order.push_back(i);
        const Instance &inst = m.instances[i];
        const CellType &t = m.types[inst.type];
        int level = 0;
        for (size_t p = 0; p < t.pins.size(); p++)
            if (!t.output[p] && inst.nets[p] >= 0) level = std::max(level, m.net_level[inst.nets[p]]);
        for (size_t p = 0; p < t.pins.size(); p++) {
            int net = inst.nets[p];
            if (!t.output[p] || net < 0) continue;
            m.net_level[net] = level + 1;
            for (const Fanout &fo : m.fanout[net])
                if (fo.kind == Fanout::gate && --pending[fo.index] == 0) ready.push_back(fo.index);
        }
    }
    if (order.size() != gate_instances.size()) throw std::runtime_error("combinational loop: " + std::to_string(gate_instances.size() - order.size()) + " gates not levelized");
    for (int i : order) {
        Gate g;
        g.instance = i;
        const Instance &inst = m.instances[i];
        const CellType &t = m.types[inst.type];
        for (size_t p = 0; p < t.pins.size(); p++)
            if (t.output[p] && inst.nets[p] >= 0) g.level = std::max(g.level, m.net_level[inst.nets[p]]);
        m.gates.push_back(g);
    }
    std::stable_sort(m.gates.begin(), m.gates.end(), [](const Gate &a, const Gate &b) { return a.level < b.level; });
    for (size_t g = 0; g < m.gates.size(); g++) m.gate_of_instance[m.gates[g].instance] = (int)g;
    for (const Gate &g : m.gates) m.max_level = std::max(m.max_level, g.level);

    // Clock gates in front of flops, traced back through the clock tree
    for (Flop &f : m.flops) {
        const Instance &inst = m.instances[f.instance];
        int net = inst.nets[m.types[inst.type].pin("CLK")];
        for (int hops = 0; net >= 0 && hops < 64; hops++) {
            int d = m.driver_instance[net];
            if (d < 0) break;
            const CellType &t = m.types[m.instances[d].type];
            if (t.cls == CellClass::icg) {
                f.enable_net = m.instances[d].nets[t.pin("_EN")];
                break;
            }
            if (t.kind != GateKind::buffer && t.kind != GateKind::inverter) break;
            int input = -1;
            for (size_t p = 0; p < t.pins.size(); p++)
                if (!t.output[p]) input = m.instances[d].nets[p];
            net = input;
        }
        if (f.enable_net >= 0) m.fanout[f.enable_net].push_back({Fanout::flop, (int)(&f - &m.flops[0]), -2});
    }

    // Chains
    for (auto &fields : scancells) {
        int k = std::stoi(fields[0]), position = std::stoi(fields[1]);
        const std::string &name = fields[2], &kind = fields[3];
        Chain *chain = nullptr;
        for (Chain &c : m.chains)
            if (c.index == k) chain = &c;
        if (!chain) throw std::runtime_error("scancell on unknown chain " + fields[0]);
        if (kind == "lockup") {
            chain->lockups.push_back(name);
            continue;
        }
        auto it = m.instance_index.find(name);
        if (it == m.instance_index.end() || m.flop_of_instance[it->second] < 0) throw std::runtime_error("scancell is not a flop: " + name);
        Flop &f = m.flops[m.flop_of_instance[it->second]];
        f.chain = k;
        f.position = position;
        f.inv_in = std::stoi(fields[4]);
        f.inv_out = std::stoi(fields[5]);
        f.unload_key = (chain->length - 1 - position) * 64 + k;
        chain->flops.at(position) = m.flop_of_instance[it->second];
    }
    for (const Chain &c : m.chains)
        for (int f : c.flops)
            if (f < 0) throw std::runtime_error("chain " + std::to_string(c.index) + " has an empty position");
    for (const Flop &f : m.flops)
        if (f.chain < 0) throw std::runtime_error("flop off every chain: " + m.instances[f.instance].name);
    for (size_t f = 0; f < m.flops.size(); f++)
        if (m.flops[f].clock < 3) m.clock_flops[m.flops[f].clock].push_back((int)f);

    // Control flops
    m.bypass_flop.assign(m.macros.size(), -1);
    for (auto &fields : control_lines) {
        auto it = m.instance_index.find(fields[0]);
        if (it == m.instance_index.end() || m.flop_of_instance[it->second] < 0) throw std::runtime_error("control record for a non-flop: " + fields[0]);
        Flop &f = m.flops[m.flop_of_instance[it->second]];
        if (fields[1] == "hold") {
            f.control = CONTROL_HOLD;
            continue;
        }
        auto macro = m.instance_index.find(fields[2]);
        if (macro == m.instance_index.end() || m.macro_of_instance[macro->second] < 0) throw std::runtime_error("bypass of a non-macro: " + fields[2]);
        int k = m.macro_of_instance[macro->second];
        if (m.bypass_flop[k] >= 0) throw std::runtime_error("two bypass flops for " + fields[2]);
        f.control = CONTROL_BYPASS;
        f.bypass_macro = k;
        m.bypass_flop[k] = m.flop_of_instance[it->second];
    }
}

void read_masks(const std::string &path, Model &m, std::vector<std::vector<bool>> &masked)
{
    masked.assign(3, std::vector<bool>(m.flops.size(), false));
    m.through_pins.clear();
    m.through_net.clear();
    m.through_net_list.clear();
    m.through_count = 0;
    if (path.empty()) return;
    std::ifstream in(path);
    if (!in) throw std::runtime_error("cannot open " + path);
    std::string line;
    while (std::getline(in, line)) {
        if (line.empty() || line[0] == '#') continue;
        std::istringstream s(line);
        std::string name, clock;
        s >> name >> clock;
        if (name.empty()) continue;
        if (name == "through") {
            // The pin name follows the last slash, since instance names may hold slashes of their own
            size_t slash = clock.rfind('/');
            auto it = slash == std::string::npos ? m.instance_index.end() : m.instance_index.find(clock.substr(0, slash));
            if (it == m.instance_index.end()) throw std::runtime_error("masks: unknown instance in line: " + line);
            int gate = m.gate_of_instance[it->second];
            const CellType &t = m.type_of(it->second);
            int pin = t.pin(clock.substr(slash + 1));
            if (gate < 0 || t.cls != CellClass::comb || pin < 0 || t.output[pin] || pin >= 32 || m.instances[it->second].nets[pin] < 0)
                throw std::runtime_error("masks: not a connected input pin of a combinational cell: " + line);
            if (m.through_pins.empty()) {
                m.through_pins.assign(m.instances.size(), 0);
                m.through_net.assign(m.net_count, 0);
            }
            if (!((m.through_pins[it->second] >> pin) & 1)) m.through_count++;
            m.through_pins[it->second] |= 1u << pin;
            int net = m.instances[it->second].nets[pin];
            if (!m.through_net[net]) m.through_net_list.push_back(net);
            m.through_net[net] = 1;
            continue;
        }
        auto it = m.instance_index.find(name);
        int c = clock_from_name(clock);
        if (it == m.instance_index.end() || m.flop_of_instance[it->second] < 0 || c == NO_CLOCK)
            throw std::runtime_error("masks: unknown flop or clock in line: " + line);
        masked[c][m.flop_of_instance[it->second]] = true;
    }
}
