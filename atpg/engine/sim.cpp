#include "sim.h"

#include <algorithm>
#include <atomic>
#include <thread>

// KNOWN VALUES

void evaluate_known(const Program &program, uint8_t *reg)
{
    for (const Op &op : program.ops) {
        uint8_t a = reg[op.left], b = reg[op.right];
        switch (op.code) {
        case OP_NOT: reg[op.target] = (uint8_t)(((a & 1) << 1) | ((a >> 1) & 1)); break;
        case OP_AND: reg[op.target] = (uint8_t)(((a | b) & 1) | (a & b & 2)); break;
        case OP_OR: reg[op.target] = (uint8_t)((a & b & 1) | ((a | b) & 2)); break;
        case OP_XOR: {
            bool a0 = a & 1, a1 = a & 2, b0 = b & 1, b1 = b & 2;
            reg[op.target] = (uint8_t)(((a0 && b0) || (a1 && b1) ? 1 : 0) | ((a0 && b1) || (a1 && b0) ? 2 : 0));
            break;
        }
        case OP_COPY: reg[op.target] = a; break;
        case OP_ZERO: reg[op.target] = 1; break;
        case OP_ONE: reg[op.target] = 2; break;
        }
    }
}

uint8_t known_mux(uint8_t select, uint8_t when1, uint8_t when0)
{
    uint8_t out = when1 & when0;
    if (select & 2) out |= when1;
    if (select & 1) out |= when0;
    return out;
}

uint8_t known_flop_next(uint8_t d, uint8_t se, uint8_t si, uint8_t enable, uint8_t state, bool has_scan, bool gated)
{
    uint8_t next = has_scan ? known_mux(se, si, d) : d;
    return gated ? known_mux(enable, next, state) : next;
}

namespace {

std::shared_ptr<const KnownMap> build_known_map(const Model &m, const Protocol &p)
{
    auto map = std::make_shared<KnownMap>();
    size_t steps = p.steps.size();
    map->nets.assign(steps, std::vector<uint8_t>(m.net_count, 0));
    map->states.assign(steps + 1, std::vector<uint8_t>(m.flops.size(), 3));
    map->unknown_fed.assign(steps, std::vector<uint8_t>(m.net_count, 0));
    map->unknown_fed_states.assign(steps + 1, std::vector<uint8_t>(m.flops.size(), 0));
    std::vector<uint8_t> reg(256);
    for (size_t s = 0; s < steps; s++) {
        std::vector<uint8_t> &v = map->nets[s];
        v[0] = 1;
        v[1] = 2;
        for (const Port &port : m.ports) {
            if (!port.input) continue;
            switch (port.role) {
            case PortRole::clock: v[port.net] = 1; break;
            case PortRole::test_mode: v[port.net] = 2; break;
            case PortRole::scan_en: v[port.net] = 1; break;
            case PortRole::trst: v[port.net] = 2; break;
            case PortRole::reset: v[port.net] = 3; break;
            case PortRole::driven: v[port.net] = 3; break;
            default: break;
            }
        }
        for (size_t f = 0; f < m.flops.size(); f++) {
            uint8_t c = map->states[s][f];
            if (m.flops[f].state_net >= 0) v[m.flops[f].state_net] = (uint8_t)(((c & 1) << 1) | ((c >> 1) & 1));
        }
        // The macro class reads at its second pulse the word written at the first
        if (p.cls == MACRO && s == 2)
            for (const Macro &mac : m.macros)
                for (size_t b = 0; b < mac.read_data.size(); b++) {
                    if (mac.read_data[b] < 0) continue;
                    uint8_t data = mac.write_data[b] >= 0 ? map->nets[0][mac.write_data[b]] : 0;
                    if (!mac.write_mask.empty() && (mac.write_mask[b] < 0 || !(map->nets[0][mac.write_mask[b]] & 2))) data = 0;
                    v[mac.read_data[b]] = data;
                }
        std::vector<uint8_t> &x = map->unknown_fed[s];
        for (int net = 2; net < m.net_count; net++)
            if (m.driver_instance[net] < 0) x[net] = v[net] != 1 && v[net] != 2 && v[net] != 3;
        for (const Port &port : m.ports)
            if (port.input) x[port.net] = port.role == PortRole::free_in || port.role == PortRole::scan_in || port.role == PortRole::masked;
        for (size_t f = 0; f < m.flops.size(); f++)
            if (m.flops[f].state_net >= 0) x[m.flops[f].state_net] = map->unknown_fed_states[s][f];
        for (const Macro &mac : m.macros)
            for (int net : mac.read_data)
                if (net >= 0) x[net] = 1;
        // A multicycle pin is known only where its net can hold the value over both steps, and
        // counts as an X source, so that no proof of untestability rests on it
        bool unsettled = s > 0 && !p.steps[s].settled && m.through_count > 0;
        for (const Gate &g : m.gates) {
            const Instance &inst = m.instances[g.instance];
            const CellType &t = m.types[inst.type];
            uint32_t through = unsettled ? m.through_pins[g.instance] : 0;
            uint8_t fed = 0;
            for (size_t q = 0; q < t.pins.size(); q++)
                if (!t.output[q]) {
                    reg[q] = inst.nets[q] >= 0 ? v[inst.nets[q]] : 0;
                    fed |= inst.nets[q] >= 0 ? x[inst.nets[q]] : 1;
                    if ((through >> q) & 1) {
                        reg[q] &= map->nets[s - 1][inst.nets[q]];
                        fed = 1;
                    }
                }
            evaluate_known(t.program, reg.data());
            for (size_t q = 0; q < t.pins.size(); q++)
                if (t.output[q] && inst.nets[q] >= 0) v[inst.nets[q]] = reg[t.program.output_register[q]], x[inst.nets[q]] = fed;
        }
        map->states[s + 1] = map->states[s];
        map->unknown_fed_states[s + 1] = map->unknown_fed_states[s];
        for (int f : m.clock_flops[p.clock]) {
            const Flop &fl = m.flops[f];
            if (fl.fall != p.steps[s].fall) continue;
            auto k = [&](int net) -> uint8_t { return net >= 0 ? v[net] : 0; };
            map->states[s + 1][f] = known_flop_next(k(fl.d), k(fl.se), k(fl.si), k(fl.enable_net), map->states[s][f], fl.se_pin >= 0,
                                                    fl.enable_net >= 0);
            uint8_t fed = map->unknown_fed_states[s][f];
            for (int net : {fl.d, fl.se, fl.si, fl.enable_net})
                if (net >= 0) fed |= x[net];
            map->unknown_fed_states[s + 1][f] = fed;
        }
    }
    return map;
}

}  // namespace

Protocol make_protocol(const Model &model, int cls, int clock)
{
    Protocol p;
    p.cls = cls;
    p.clock = clock;
    p.pulses = cls == STUCK ? "F" : cls == TRANSITION ? "FF" : cls == MACRO ? "SFF" : "-";
    if (cls == CHAIN_TEST) return p;
    bool has_fall = false;
    for (const Flop &f : model.flops)
        if (f.clock == clock && f.fall) has_fall = true;
    for (size_t pulse = 0; pulse < p.pulses.size(); pulse++) {
        p.first_step.push_back((int)p.steps.size());
        p.steps.push_back({false, clock == CLK, pulse == 0});
        if (has_fall) p.steps.push_back({true, false, false});
    }
    if (cls == TRANSITION) p.launch_pulse = 0;
    if (cls == MACRO) p.launch_pulse = 1;
    p.known = build_known_map(model, p);
    return p;
}

int control_fill(const Model &m, int flop, int cls, uint32_t macro_targets)
{
    const Flop &f = m.flops[flop];
    if (f.control == CONTROL_HOLD) return 1;
    if (f.control != CONTROL_BYPASS) return -1;
    return cls == MACRO && ((macro_targets >> f.bypass_macro) & 1) ? 0 : 1;
}

Word flop_next(Word d, Word se, Word si, Word enable, Word state, bool has_scan, bool gated)
{
    auto mux = [](Word s, Word a, Word b) {
        return Word{(s.one & a.zero) | (s.zero & b.zero), (s.one & a.one) | (s.zero & b.one)};
    };
    Word next = has_scan ? mux(se, si, d) : d;
    return gated ? mux(enable, next, state) : next;
}

// GOOD MACHINE

void set_sources(const Model &m, const std::vector<Word> &states, const std::vector<MacroState> *macros, Word rst, Word reg_rst,
                 const CaptureConstants &c, std::vector<Word> &values)
{
    values.assign(m.net_count, Word());
    values[0] = const_word(0);
    values[1] = const_word(1);
    for (const Port &p : m.ports) {
        if (!p.input) continue;
        switch (p.role) {
        case PortRole::clock: values[p.net] = const_word(0); break;
        case PortRole::test_mode: values[p.net] = c.test_mode; break;
        case PortRole::scan_en: values[p.net] = c.scan_en; break;
        case PortRole::trst: values[p.net] = c.trst; break;
        case PortRole::reset: values[p.net] = p.detail == "rst_n" ? rst : reg_rst; break;
        case PortRole::driven:
            if (p.driven < (int)c.driven.size()) values[p.net] = c.driven[p.driven];
            break;
        default: break;
        }
    }
    for (size_t f = 0; f < m.flops.size(); f++)
        if (m.flops[f].state_net >= 0) values[m.flops[f].state_net] = not_word(states[f]);
    if (macros)
        for (size_t k = 0; k < m.macros.size(); k++)
            for (size_t b = 0; b < m.macros[k].read_data.size(); b++)
                if (m.macros[k].read_data[b] >= 0) values[m.macros[k].read_data[b]] = (*macros)[k].read[b];
}

void evaluate_gates(const Model &m, std::vector<Word> &values, const std::vector<Word> *previous)
{
    std::vector<Word> reg(64);
    bool unsettled = previous && m.through_count > 0;
    for (const Gate &g : m.gates) {
        const Instance &inst = m.instances[g.instance];
        const CellType &t = m.types[inst.type];
        if ((int)reg.size() < t.program.registers) reg.resize(t.program.registers);
        uint32_t through = unsettled ? m.through_pins[g.instance] : 0;
        for (size_t p = 0; p < t.pins.size(); p++)
            if (!t.output[p]) reg[p] = inst.nets[p] >= 0 ? values[inst.nets[p]] : Word();
        for (size_t p = 0; through && p < t.pins.size(); p++)
            if ((through >> p) & 1) reg[p] = merge_word(reg[p], (*previous)[inst.nets[p]]);
        evaluate_program(t.program, reg.data());
        for (size_t p = 0; p < t.pins.size(); p++)
            if (t.output[p] && inst.nets[p] >= 0) values[inst.nets[p]] = reg[t.program.output_register[p]];
    }
}

MacroState initial_macro_state(const Macro &macro)
{
    MacroState s;
    s.lanes.resize(64);
    s.read.assign(macro.read_data.size(), Word());
    return s;
}

namespace {

inline int lane_value(Word w, int lane)
{
    bool zero = (w.zero >> lane) & 1, one = (w.one >> lane) & 1;
    return zero && one ? 2 : one ? 1 : 0;
}

inline void set_lane(Word &w, int lane, int v)
{
    uint64_t bit = 1ull << lane;
    w.zero = (w.zero & ~bit) | (v != 1 ? bit : 0);
    w.one = (w.one & ~bit) | (v != 0 ? bit : 0);
}

int lane_address(const std::vector<Word> &bits, int lane)
{
    int address = 0;
    for (size_t b = 0; b < bits.size(); b++) {
        int v = lane_value(bits[b], lane);
        if (v == 2) return -1;
        address |= v << b;
    }
    return address;
}

}  // namespace

// A read returns only a word written earlier in the same pattern; an unknown write address forgets every word.
void macro_step(const Macro &mac, const std::function<Word(int)> &value, MacroState &state, uint64_t lanes)
{
    auto fetch = [&](const std::vector<int> &nets) {
        std::vector<Word> w(nets.size());
        for (size_t i = 0; i < nets.size(); i++) w[i] = nets[i] >= 0 ? value(nets[i]) : Word();
        return w;
    };
    auto single = [&](int net) { return net >= 0 ? value(net) : Word(); };
    std::vector<Word> raddr = fetch(mac.read_addr), waddr = fetch(mac.write_addr), wdata = fetch(mac.write_data);
    std::vector<Word> wmask = fetch(mac.write_mask);
    Word ce = single(mac.chip_enable), we = single(mac.write_enable), re = single(mac.read_enable);
    size_t width = mac.read_data.size();

    for (int lane = 0; lane < 64; lane++) {
        if (!((lanes >> lane) & 1)) continue;
        MacroLane &ml = state.lanes[lane];
        auto find = [&](int address) {
            for (size_t i = 0; i < ml.addresses.size(); i++)
                if (ml.addresses[i] == address) return (int)i;
            return -1;
        };
        auto read_word = [&](int address) {
            int i = address < 0 ? -1 : find(address);
            for (size_t b = 0; b < width; b++) set_lane(state.read[b], lane, i < 0 ? 2 : ml.words[i][b]);
        };
        auto unknown_read = [&]() {
            for (size_t b = 0; b < width; b++) set_lane(state.read[b], lane, 2);
        };
        auto write_word = [&](int address, bool certain) {
            if (address < 0) {
                ml.addresses.clear();
                ml.words.clear();
                return;
            }
            int i = find(address);
            if (i < 0) {
                ml.addresses.push_back(address);
                ml.words.push_back(std::vector<uint8_t>(width, 2));
                i = (int)ml.addresses.size() - 1;
            }
            for (size_t b = 0; b < width; b++) {
                int data = lane_value(wdata[b], lane);
                int mask = certain ? (wmask.empty() ? 1 : lane_value(wmask[b], lane)) : 2;
                uint8_t &old = ml.words[i][b];
                if (mask == 1) old = (uint8_t)data;
                else if (mask == 2 && old != data) old = 2;
            }
        };

        if (mac.single_port) {
            int c = lane_value(ce, lane), w = lane_value(we, lane);
            int address = lane_address(raddr, lane);
            if (c == 0) continue;
            if (c == 1 && w == 1) {
                write_word(address, true);
            } else if (c == 1 && w == 0) {
                read_word(address);
            } else {
                write_word(address, false);
                unknown_read();
            }
        } else {
            int r = lane_value(re, lane), w = lane_value(we, lane);
            if (r == 1) read_word(lane_address(raddr, lane));
            else if (r == 2) unknown_read();
            if (w != 0) write_word(lane_address(waddr, lane), w == 1);
        }
    }
}

void simulate_block(const Model &m, Block &block)
{
    const Protocol &p = block.protocol;
    size_t steps = p.steps.size();
    CaptureConstants constants{const_word(1), const_word(0), const_word(1), block.driven};
    block.frames.assign(steps, {});
    block.states.assign(steps + 1, {});
    block.macros.assign(steps, {});
    block.states[0] = block.load;
    std::vector<MacroState> current;
    bool macros = p.cls == MACRO;
    if (macros)
        for (const Macro &mac : m.macros) current.push_back(initial_macro_state(mac));
    uint64_t lanes = block.count >= 64 ? ~0ull : ((1ull << block.count) - 1);

    for (size_t s = 0; s < steps; s++) {
        std::vector<Word> &values = block.frames[s];
        set_sources(m, block.states[s], macros ? &current : nullptr, block.rst, block.reg_rst, constants, values);
        evaluate_gates(m, values, s > 0 && !p.steps[s].settled ? &block.frames[s - 1] : nullptr);
        if (macros) block.macros[s] = current;
        std::vector<Word> next = block.states[s];
        for (int f : m.clock_flops[p.clock]) {
            const Flop &fl = m.flops[f];
            if (fl.fall != p.steps[s].fall) continue;
            auto v = [&](int net) { return net >= 0 ? values[net] : Word(); };
            next[f] = flop_next(v(fl.d), v(fl.se), v(fl.si), v(fl.enable_net), block.states[s][f], fl.se_pin >= 0, fl.enable_net >= 0);
        }
        if (macros && p.steps[s].macros && s + 1 < steps)
            for (size_t k = 0; k < m.macros.size(); k++)
                macro_step(m.macros[k], [&](int net) { return values[net]; }, current[k], lanes);
        block.states[s + 1] = next;
    }
}

// FAULT SIMULATION

FaultSimulator::FaultSimulator(const Model &m) : model(m)
{
    value.assign(m.net_count, Word());
    stamp.assign(m.net_count, 0);
    buckets.assign(m.max_level + 2, {});
    gate_stamp.assign(m.gates.size(), 0);
    flop_stamp.assign(m.flops.size(), 0);
    macro_stamp.assign(m.macros.size(), 0);
    registers.assign(256, Word());
    through_value.assign(m.net_count, Word());
    through_stamp.assign(m.net_count, 0);
}

void FaultSimulator::set(int net, Word w, const std::vector<Word> &good, int step_has_macros)
{
    if (model.through_count && model.through_net[net] && stamp[net] != epoch) through_set.push_back(net);
    stamp[net] = epoch;
    value[net] = w;
    if (same_word(w, good[net])) return;
    for (const Fanout &fo : model.fanout[net]) {
        if (fo.kind == Fanout::gate) {
            int g = model.gate_of_instance[fo.index];
            if (gate_stamp[g] != epoch) {
                gate_stamp[g] = epoch;
                buckets[model.gates[g].level].push_back(g);
            }
        } else if (fo.kind == Fanout::flop) {
            if (flop_stamp[fo.index] != epoch) {
                flop_stamp[fo.index] = epoch;
                touched_flops.push_back(fo.index);
            }
        } else if (step_has_macros) {
            if (macro_stamp[fo.index] != epoch) {
                macro_stamp[fo.index] = epoch;
                touched_macros.push_back(fo.index);
            }
        }
    }
}

FaultResult FaultSimulator::run(const Block &block, const std::vector<uint8_t> &observe, const SimFault &fault, bool last_lane)
{
    const Protocol &p = block.protocol;
    const Model &m = model;
    int steps = (int)p.steps.size();
    bool transition = fault.model >= 2;
    int fault_value = fault.model == 0 ? 0 : fault.model == 1 ? 1 : fault.model == 2 ? 0 : 1;
    int pre = -1, capture = -1;
    if (transition) {
        if (p.launch_pulse < 0) return FaultResult();
        pre = p.first_step[p.launch_pulse];
        capture = p.first_step[p.launch_pulse + 1];
    }
    int fault_gate = m.gate_of_instance[fault.instance];
    int fault_flop = m.flop_of_instance[fault.instance];
    bool macro_class = p.cls == MACRO;

    std::vector<std::pair<int, Word>> diff, next_diff;
    std::vector<MacroState> faulty_macros;
    std::vector<int> diverged;
    if (macro_class) faulty_macros.resize(m.macros.size());
    uint64_t lanes = block.count >= 64 ? ~0ull : ((1ull << block.count) - 1);
    through_step = -1;
    through_last.clear();

    for (int s = 0; s < steps; s++) {
        const std::vector<Word> &good = block.frames[s];
        bool active = transition ? (s > pre && s <= capture) : true;
        // A multicycle net that differed at the step before still decides whether its pin is stable
        bool unsettled = m.through_count > 0 && s > 0 && !p.steps[s].settled;
        bool through_pending = unsettled && through_step == s - 1 && !through_last.empty();
        if (!active && diff.empty() && diverged.empty() && !through_pending) continue;
        epoch++;
        touched_flops.clear();
        touched_macros.clear();
        through_set.clear();
        int with_macros = macro_class && p.steps[s].macros && s + 1 < steps;
        auto previous = [&](int net) {
            return through_step == s - 1 && through_stamp[net] == through_epoch ? through_value[net] : block.frames[s - 1][net];
        };
        if (through_pending)
            for (int net : through_last)
                for (const Fanout &fo : m.fanout[net]) {
                    if (fo.kind != Fanout::gate || !m.through(fo.index, fo.pin)) continue;
                    int g = m.gate_of_instance[fo.index];
                    if (gate_stamp[g] != epoch) {
                        gate_stamp[g] = epoch;
                        buckets[m.gates[g].level].push_back(g);
                    }
                }

        for (auto &d : diff)
            if (m.flops[d.first].state_net >= 0) set(m.flops[d.first].state_net, not_word(d.second), good, with_macros);
        for (int k : diverged)
            for (size_t b = 0; b < m.macros[k].read_data.size(); b++)
                if (m.macros[k].read_data[b] >= 0) set(m.macros[k].read_data[b], faulty_macros[k].read[b], good, with_macros);

        Word site;
        if (active) {
            Word g = good[fault.net];
            if (!transition) {
                site = const_word(fault_value);
            } else {
                Word before = block.frames[pre][fault.net];
                uint64_t held = fault_value ? known1(before) : known0(before);
                uint64_t open = unknown(before);
                Word c = const_word(fault_value);
                site.zero = (held & c.zero) | (~held & ~open & g.zero) | (open & (g.zero | c.zero));
                site.one = (held & c.one) | (~held & ~open & g.one) | (open & (g.one | c.one));
            }
            if (fault.output) {
                set(fault.net, site, good, with_macros);
            } else if (fault_gate >= 0) {
                if (gate_stamp[fault_gate] != epoch) {
                    gate_stamp[fault_gate] = epoch;
                    buckets[m.gates[fault_gate].level].push_back(fault_gate);
                }
            } else if (fault_flop >= 0) {
                if (flop_stamp[fault_flop] != epoch) {
                    flop_stamp[fault_flop] = epoch;
                    touched_flops.push_back(fault_flop);
                }
            }
        }

        // Gates in level order
        for (size_t level = 0; level < buckets.size(); level++) {
            for (size_t i = 0; i < buckets[level].size(); i++) {
                int g = buckets[level][i];
                const Instance &inst = m.instances[m.gates[g].instance];
                const CellType &t = m.types[inst.type];
                bool here = active && g == fault_gate;
                for (size_t q = 0; q < t.pins.size(); q++)
                    if (!t.output[q]) registers[q] = inst.nets[q] >= 0 ? get(inst.nets[q], good) : Word();
                if (unsettled && m.through_pins[m.gates[g].instance])
                    for (size_t q = 0; q < t.pins.size(); q++)
                        if (m.through(m.gates[g].instance, (int)q)) registers[q] = merge_word(registers[q], previous(inst.nets[q]));
                if (here && !fault.output) registers[fault.pin] = site;
                evaluate_program(t.program, registers.data());
                for (size_t q = 0; q < t.pins.size(); q++) {
                    int net = inst.nets[q];
                    if (!t.output[q] || net < 0) continue;
                    Word w = registers[t.program.output_register[q]];
                    if (here && fault.output && (int)q == fault.pin) w = site;
                    if (!same_word(w, good[net]) || stamp[net] == epoch) set(net, w, good, with_macros);
                }
            }
            buckets[level].clear();
        }

        // Flops at this step
        next_diff.clear();
        const std::vector<Word> &good_next = block.states[s + 1];
        const std::vector<Word> &faulty_now = block.states[s];
        auto updating = [&](int f) { return m.flops[f].clock == p.clock && m.flops[f].fall == p.steps[s].fall; };
        for (auto &d : diff) {
            if (!updating(d.first)) {
                next_diff.push_back(d);
            } else if (flop_stamp[d.first] != epoch) {
                flop_stamp[d.first] = epoch;
                touched_flops.push_back(d.first);
            }
        }
        for (int f : touched_flops) {
            if (!updating(f)) continue;
            const Flop &fl = m.flops[f];
            Word state = faulty_now[f];
            for (auto &d : diff)
                if (d.first == f) state = d.second;
            auto v = [&](int net, int pin) {
                if (active && !fault.output && f == fault_flop && pin == fault.pin) return site;
                return net >= 0 ? get(net, good) : Word();
            };
            Word next = flop_next(v(fl.d, fl.d_pin), v(fl.se, fl.se_pin), v(fl.si, fl.si_pin), fl.enable_net >= 0 ? get(fl.enable_net, good) : Word(),
                                  state, fl.se_pin >= 0, fl.enable_net >= 0);
            if (!same_word(next, good_next[f])) next_diff.push_back({f, next});
        }

        // Macros at this step
        if (with_macros) {
            for (int k : touched_macros) {
                if (std::find(diverged.begin(), diverged.end(), k) == diverged.end()) {
                    faulty_macros[k] = block.macros[s][k];
                    diverged.push_back(k);
                }
            }
            std::sort(diverged.begin(), diverged.end());
            for (int k : diverged)
                macro_step(m.macros[k], [&](int net) { return get(net, good); }, faulty_macros[k], lanes);
        }
        diff.swap(next_diff);
        if (m.through_count) {
            through_last.clear();
            for (int net : through_set)
                if (!same_word(value[net], good[net])) {
                    through_value[net] = value[net];
                    through_stamp[net] = epoch;
                    through_last.push_back(net);
                }
            through_step = s;
            through_epoch = epoch;
        }
    }

    FaultResult r;
    int best_key = 1 << 30;
    uint64_t detected_lanes = 0;
    std::vector<std::pair<int, uint64_t>> hits;
    for (auto &d : diff) {
        if (!observe[d.first]) continue;
        Word g = block.states[steps][d.first], f = d.second;
        uint64_t det = ((known1(g) & known0(f)) | (known0(g) & known1(f))) & lanes;
        uint64_t pos = (known0(g) | known1(g)) & unknown(f) & lanes;
        r.possible |= pos;
        if (det) {
            detected_lanes |= det;
            hits.push_back({d.first, det});
        }
    }
    r.detected = detected_lanes;
    r.possible &= ~detected_lanes;
    if (detected_lanes) {
        r.lane = last_lane ? 63 - __builtin_clzll(detected_lanes) : __builtin_ctzll(detected_lanes);
        for (auto &h : hits)
            if (((h.second >> r.lane) & 1) && m.flops[h.first].unload_key < best_key) {
                best_key = m.flops[h.first].unload_key;
                r.observer = h.first;
            }
    } else if (r.possible) {
        r.lane = last_lane ? 63 - __builtin_clzll(r.possible) : __builtin_ctzll(r.possible);
    }
    return r;
}

void parallel_for(int count, int threads, const std::function<void(int, int)> &body)
{
    if (threads <= 1 || count < 2) {
        for (int i = 0; i < count; i++) body(i, 0);
        return;
    }
    std::atomic<int> next(0);
    std::vector<std::thread> pool;
    for (int t = 0; t < threads; t++)
        pool.emplace_back([&, t]() {
            for (int i = next++; i < count; i = next++) body(i, t);
        });
    for (auto &th : pool) th.join();
}
