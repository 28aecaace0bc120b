#include "sat.h"

#include <cadical.hpp>

#include <algorithm>
#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <string>
#include <unordered_map>

namespace {

const int max_steps = 6;

// "Known 0" and "known 1" literals of a value. In the two-valued modes k0 is always -k1.
struct Pair {
    int k0, k1;
    bool operator==(const Pair &o) const { return k0 == o.k0 && k1 == o.k1; }
};

}  // namespace

// Memo tables reused from call to call, cleared by a new stamp
struct StampedPairs {
    std::vector<Pair> value;
    std::vector<uint32_t> stamp;
    uint32_t epoch = 0;
    void reset(size_t size)
    {
        if (value.size() < size) value.resize(size), stamp.resize(size, 0);
        if (++epoch == 0) std::fill(stamp.begin(), stamp.end(), 0), epoch = 1;
    }
    bool find(long key, Pair &out) const
    {
        if (stamp[key] != epoch) return false;
        out = value[key];
        return true;
    }
    void put(long key, Pair v) { stamp[key] = epoch, value[key] = v; }
};

struct SatScratch {
    StampedPairs good, faulty, good_state, faulty_state, free;
    std::vector<std::vector<char>> differs, flop_differs;
    std::vector<std::vector<uint8_t>> faulty_known, faulty_state_known;  // valid where differs
    std::vector<int> touched;
};

namespace {

class Encoder {
public:
    Encoder(const Model &m, const Protocol &p, const SimFault &f, SatMode mode, const std::vector<uint8_t> &observe,
            const std::vector<int> &support, const std::vector<uint8_t> &macro_fed, int observe_limit, SatScratch &scratch)
        : m(m), p(p), fault(f), mode(mode), two_valued(mode != THREE_VALUED), observe(observe), support(support), macro_fed(macro_fed),
          observe_limit(observe_limit), known(p.known.get()), use_known(mode == THREE_VALUED && p.known), differs(scratch.differs),
          flop_differs(scratch.flop_differs), faulty_known(scratch.faulty_known), faulty_state_known(scratch.faulty_state_known),
          touched(scratch.touched), good_memo(scratch.good),
          faulty_memo(scratch.faulty), good_state_memo(scratch.good_state), faulty_state_memo(scratch.faulty_state),
          free_memo(scratch.free)
    {
        good_memo.reset((size_t)max_steps * m.net_count);
        faulty_memo.reset((size_t)max_steps * m.net_count);
        good_state_memo.reset((size_t)(max_steps + 1) * m.flops.size());
        faulty_state_memo.reset((size_t)(max_steps + 1) * m.flops.size());
        free_memo.reset((size_t)3 * max_steps * m.net_count);
        // Start every literal false, so the search begins from "nothing known"
        solver.set("phase", 0);
        solver.set("quiet", 1);
        // Small incremental instances: the inprocessing costs more than it saves
        solver.set("lucky", 0);
        solver.set("walk", 0);
        solver.set("elim", 0);
        solver.set("probe", 0);
        solver.set("subsume", 0);
        truth = new_var();
        solver.add(truth);
        solver.add(0);
        steps = (int)p.steps.size();
        transition = f.model >= 2;
        fault_value = (f.model == 1 || f.model == 3) ? 1 : 0;
        if (transition) {
            pre = p.first_step[p.launch_pulse];
            capture = p.first_step[p.launch_pulse + 1];
        }
        load_var.assign(m.flops.size(), 0);
        driven_var.assign(m.driven_ports.size(), 0);
    }

    CaDiCaL::Solver solver;
    std::vector<int> load_var;
    int rst_var = 0, reg_rst_var = 0;
    std::vector<int> driven_var;
    bool macro_unknown = false;
    bool x_seen = false;  // an X source lies in the encoded cone
    bool truncated = false;
    uint32_t macro_reads = 0;  // macros whose read-back at pulse 2 was encoded

    int build();
    bool build_access(uint32_t macros);

private:
    const Model &m;
    const Protocol &p;
    const SimFault &fault;
    SatMode mode;
    bool two_valued;
    const std::vector<uint8_t> &observe;
    const std::vector<int> &support;
    const std::vector<uint8_t> &macro_fed;
    int observe_limit;
    const KnownMap *known;
    bool use_known;
    int vars = 0, truth = 0, steps = 0;
    bool transition = false;
    int fault_value = 0, pre = -1, capture = -1;
    std::vector<std::vector<char>> &differs;       // per step, nets that can differ
    std::vector<std::vector<char>> &flop_differs;  // per step + 1, states that can differ on entry
    std::vector<std::vector<uint8_t>> &faulty_known, &faulty_state_known;
    std::vector<int> &touched;
    std::vector<char> macro_differs;
    StampedPairs &good_memo, &faulty_memo, &good_state_memo, &faulty_state_memo, &free_memo;
    std::vector<Pair> hit_good, hit_faulty;
    int test_mode_var = 0, scan_en_var = 0;

    int new_var() { return ++vars; }
    Pair zero() const { return {truth, -truth}; }
    Pair one() const { return {-truth, truth}; }
    Pair unknown() const { return {-truth, -truth}; }
    Pair invert(Pair a) const { return {a.k1, a.k0}; }
    Pair fresh()
    {
        if (two_valued) {
            int v = new_var();
            return {-v, v};
        }
        int a = new_var(), b = new_var();
        return {a, b};
    }
    Pair free_value(long key)
    {
        if (!two_valued) return unknown();
        Pair known;
        if (free_memo.find(key, known)) return known;
        int v = new_var();
        free_memo.put(key, {-v, v});
        return {-v, v};
    }
    void clause2(int a, int b)
    {
        solver.add(a), solver.add(b), solver.add(0);
    }
    void clause3(int a, int b, int c)
    {
        solver.add(a), solver.add(b), solver.add(c), solver.add(0);
    }
    void clause4(int a, int b, int c, int d)
    {
        solver.add(a), solver.add(b), solver.add(c), solver.add(d), solver.add(0);
    }

    bool active(int s) const { return transition ? (s > pre && s <= capture) : true; }
    bool updates(int flop, int s) const { return m.flops[flop].clock == p.clock && m.flops[flop].fall == p.steps[s].fall; }

    // y implies a and b
    int and_lit(int a, int b)
    {
        if (a == -truth || b == -truth) return -truth;
        if (a == truth || a == b) return b;
        if (b == truth) return a;
        int y = new_var();
        clause2(-y, a);
        clause2(-y, b);
        return y;
    }
    // y implies a or b
    int or_lit(int a, int b)
    {
        if (a == truth || b == truth) return truth;
        if (a == -truth || a == b) return b;
        if (b == -truth) return a;
        int y = new_var();
        clause3(-y, a, b);
        return y;
    }
    bool is_unknown(Pair a) const { return a.k0 == -truth && a.k1 == -truth; }
    Pair mask(Pair a, uint8_t can) const
    {
        if (!(can & 1)) a.k0 = -truth;
        if (!(can & 2)) a.k1 = -truth;
        return a;
    }
    Pair and2(Pair a, Pair b)
    {
        if (two_valued) {
            if (a == zero() || b == zero()) return zero();
            if (a == one()) return b;
            if (b == one()) return a;
            Pair y = fresh();
            clause2(-y.k1, a.k1);
            clause2(-y.k1, b.k1);
            clause3(-y.k0, a.k0, b.k0);
            return y;
        }
        return {or_lit(a.k0, b.k0), and_lit(a.k1, b.k1)};
    }
    Pair or2(Pair a, Pair b) { return invert(and2(invert(a), invert(b))); }
    Pair xor2(Pair a, Pair b)
    {
        if (a == zero()) return b;
        if (b == zero()) return a;
        if (a == one()) return invert(b);
        if (b == one()) return invert(a);
        if (is_unknown(a) || is_unknown(b)) return unknown();
        Pair y = fresh();
        clause3(-y.k1, a.k0, a.k1);
        clause3(-y.k1, b.k0, b.k1);
        clause3(-y.k1, -a.k1, b.k0);
        clause3(-y.k1, -a.k0, b.k1);
        clause3(-y.k0, a.k0, a.k1);
        clause3(-y.k0, b.k0, b.k1);
        clause3(-y.k0, -a.k1, b.k1);
        clause3(-y.k0, -a.k0, b.k0);
        return y;
    }
    // Known only where the value is known and the same at both steps
    Pair stable(Pair now, Pair before, long key)
    {
        if (two_valued) return free_value(key);
        return {and_lit(now.k0, before.k0), and_lit(now.k1, before.k1)};
    }
    Pair mux(Pair select, Pair when1, Pair when0)
    {
        return or2(or2(and2(select, when1), and2(invert(select), when0)), and2(when1, when0));
    }

    Pair site_value() { return fault_value ? one() : zero(); }
    Pair port_value(const Port &port, int s);
    Pair good_net(int net, int s);
    Pair faulty_net(int net, int s);
    Pair good_state(int flop, int s);
    Pair faulty_state(int flop, int s);
    Pair next_state(int flop, int s, bool faulty);
    void encode_gate(int instance, int s, bool faulty);
    Pair read_data(int macro, int bit, int s, bool faulty);
    Pair hit(int macro, bool faulty);
    void propagate_structure();
};

Pair Encoder::port_value(const Port &port, int s)
{
    switch (port.role) {
    case PortRole::clock: return zero();
    case PortRole::trst: return one();
    case PortRole::test_mode:
        if (mode != TEST_FREE) return one();
        if (!test_mode_var) test_mode_var = new_var();
        return {-test_mode_var, test_mode_var};
    case PortRole::scan_en:
        if (mode != TEST_FREE) return zero();
        if (!scan_en_var) scan_en_var = new_var();
        return {-scan_en_var, scan_en_var};
    case PortRole::reset: {
        int &v = port.detail == "rst_n" ? rst_var : reg_rst_var;
        if (!v) v = new_var();
        return {-v, v};
    }
    case PortRole::driven: {
        int &v = driven_var[port.driven];
        if (!v) v = new_var();
        return {-v, v};
    }
    default: return free_value((long)s * m.net_count + port.net);
    }
}

Pair Encoder::good_net(int net, int s)
{
    if (net < 0) {
        x_seen = true;
        return unknown();
    }
    if (net == 0) return zero();
    if (net == 1) return one();
    long key = (long)s * m.net_count + net;
    Pair memo;
    if (good_memo.find(key, memo)) return memo;
    Pair result;
    if (known && known->unknown_fed[s][net]) x_seen = true;
    if (use_known && !known->nets[s][net]) {
        good_memo.put(key, unknown());
        return unknown();
    }
    int d = m.driver_instance[net];
    if (m.port_of_net[net] >= 0 && m.ports[m.port_of_net[net]].input) {
        result = port_value(m.ports[m.port_of_net[net]], s);
    } else if (d < 0) {
        result = free_value(key);
    } else if (m.flop_of_instance[d] >= 0) {
        result = invert(good_state(m.flop_of_instance[d], s));
    } else if (m.macro_of_instance[d] >= 0) {
        int k = m.macro_of_instance[d];
        const Macro &mac = m.macros[k];
        int bit = (int)(std::find(mac.read_data.begin(), mac.read_data.end(), net) - mac.read_data.begin());
        result = read_data(k, bit, s, false);
    } else {
        encode_gate(d, s, false);
        good_memo.find(key, result);
        return result;
    }
    if (use_known) result = mask(result, known->nets[s][net]);
    good_memo.put(key, result);
    return result;
}

Pair Encoder::faulty_net(int net, int s)
{
    if (net < 0 || !differs[s][net]) return good_net(net, s);
    if (active(s) && fault.output && net == fault.net) return site_value();
    long key = (long)s * m.net_count + net;
    Pair memo;
    if (faulty_memo.find(key, memo)) return memo;
    Pair result;
    if (known && known->unknown_fed[s][net]) x_seen = true;
    if (use_known && !faulty_known[s][net]) {
        faulty_memo.put(key, unknown());
        return unknown();
    }
    int d = m.driver_instance[net];
    if (m.flop_of_instance[d] >= 0) {
        result = invert(faulty_state(m.flop_of_instance[d], s));
    } else if (m.macro_of_instance[d] >= 0) {
        int k = m.macro_of_instance[d];
        const Macro &mac = m.macros[k];
        int bit = (int)(std::find(mac.read_data.begin(), mac.read_data.end(), net) - mac.read_data.begin());
        result = read_data(k, bit, s, true);
    } else {
        encode_gate(d, s, true);
        faulty_memo.find(key, result);
        return result;
    }
    if (use_known) result = mask(result, faulty_known[s][net]);
    faulty_memo.put(key, result);
    return result;
}

void Encoder::encode_gate(int instance, int s, bool faulty)
{
    const Instance &inst = m.instances[instance];
    const CellType &t = m.types[inst.type];
    const Program &program = t.program;
    Pair reg[256];
    bool here = faulty && active(s) && instance == fault.instance;
    bool unsettled = m.through_count > 0 && s > 0 && !p.steps[s].settled && m.through_pins[instance];
    for (size_t q = 0; q < t.pins.size(); q++) {
        if (t.output[q]) continue;
        reg[q] = faulty ? faulty_net(inst.nets[q], s) : good_net(inst.nets[q], s);
        if (unsettled && m.through(instance, (int)q)) {
            int net = inst.nets[q];
            x_seen = true;
            Pair before = faulty ? faulty_net(net, s - 1) : good_net(net, s - 1);
            reg[q] = stable(reg[q], before, (long)(2 * max_steps + s) * m.net_count + net);
        }
        if (here && !fault.output && (int)q == fault.pin) reg[q] = site_value();
    }
    for (const Op &op : program.ops) {
        switch (op.code) {
        case OP_NOT: reg[op.target] = invert(reg[op.left]); break;
        case OP_AND: reg[op.target] = and2(reg[op.left], reg[op.right]); break;
        case OP_OR: reg[op.target] = or2(reg[op.left], reg[op.right]); break;
        case OP_XOR: reg[op.target] = xor2(reg[op.left], reg[op.right]); break;
        case OP_COPY: reg[op.target] = reg[op.left]; break;
        case OP_ZERO: reg[op.target] = zero(); break;
        case OP_ONE: reg[op.target] = one(); break;
        }
    }
    for (size_t q = 0; q < t.pins.size(); q++) {
        int net = inst.nets[q];
        if (!t.output[q] || net < 0) continue;
        long key = (long)s * m.net_count + net;
        Pair value = reg[program.output_register[q]];
        if (use_known) value = mask(value, faulty && differs[s][net] ? faulty_known[s][net] : known->nets[s][net]);
        if (faulty) faulty_memo.put(key, value);
        else good_memo.put(key, value);
    }
}

Pair Encoder::good_state(int flop, int s)
{
    long key = (long)s * m.flops.size() + flop;
    Pair memo;
    if (good_state_memo.find(key, memo)) return memo;
    Pair result;
    if (known && known->unknown_fed_states[s][flop]) x_seen = true;
    if (s == 0) {
        int v = new_var();
        load_var[flop] = v;
        result = {-v, v};
    } else if (use_known && !known->states[s][flop]) {
        result = unknown();
    } else if (updates(flop, s - 1)) {
        result = next_state(flop, s - 1, false);
    } else {
        result = good_state(flop, s - 1);
    }
    if (use_known) result = mask(result, known->states[s][flop]);
    good_state_memo.put(key, result);
    return result;
}

Pair Encoder::faulty_state(int flop, int s)
{
    if (!flop_differs[s][flop]) return good_state(flop, s);
    long key = (long)s * m.flops.size() + flop;
    Pair memo;
    if (faulty_state_memo.find(key, memo)) return memo;
    Pair result;
    if (use_known && !faulty_state_known[s][flop]) result = unknown();
    else result = updates(flop, s - 1) ? next_state(flop, s - 1, true) : faulty_state(flop, s - 1);
    if (use_known) result = mask(result, faulty_state_known[s][flop]);
    faulty_state_memo.put(key, result);
    return result;
}

Pair Encoder::next_state(int flop, int s, bool faulty)
{
    const Flop &fl = m.flops[flop];
    bool here = faulty && active(s) && !fault.output && fl.instance == fault.instance;
    auto input = [&](int net, int pin) {
        if (here && pin == fault.pin) return site_value();
        return faulty ? faulty_net(net, s) : good_net(net, s);
    };
    Pair next = input(fl.d, fl.d_pin);
    if (fl.se_pin >= 0) next = mux(input(fl.se, fl.se_pin), input(fl.si, fl.si_pin), next);
    if (fl.enable_net >= 0) {
        Pair enable = faulty ? faulty_net(fl.enable_net, s) : good_net(fl.enable_net, s);
        next = mux(enable, next, faulty ? faulty_state(flop, s) : good_state(flop, s));
    }
    return next;
}

// A word read at pulse 2 is known only when pulse 1 wrote the same address
Pair Encoder::hit(int k, bool faulty)
{
    std::vector<Pair> &cache = faulty ? hit_faulty : hit_good;
    if (cache.empty()) cache.assign(m.macros.size(), Pair{0, 0});
    if (cache[k].k1) return cache[k];
    const Macro &mac = m.macros[k];
    auto value = [&](int net, int s) { return faulty ? faulty_net(net, s) : good_net(net, s); };
    int h = new_var();
    if (mac.single_port) {
        clause2(-h, value(mac.chip_enable, 0).k1);
        clause2(-h, value(mac.write_enable, 0).k1);
        clause2(-h, value(mac.chip_enable, 1).k1);
        clause2(-h, value(mac.write_enable, 1).k0);
    } else {
        clause2(-h, value(mac.write_enable, 0).k1);
        clause2(-h, value(mac.read_enable, 1).k1);
    }
    for (size_t i = 0; i < mac.read_addr.size(); i++) {
        Pair w = value(mac.write_addr[i], 0), r = value(mac.read_addr[i], 1);
        int same1 = new_var(), same0 = new_var();
        clause3(-h, same1, same0);
        clause2(-same1, w.k1);
        clause2(-same1, r.k1);
        clause2(-same0, w.k0);
        clause2(-same0, r.k0);
    }
    cache[k] = Pair{-h, h};
    return cache[k];
}

Pair Encoder::read_data(int k, int bit, int s, bool faulty)
{
    if (p.cls != MACRO || s != 2 || two_valued) {
        macro_unknown = true;
        return free_value((long)(max_steps + s) * m.net_count + m.macros[k].read_data[bit]);
    }
    const Macro &mac = m.macros[k];
    macro_reads |= 1u << k;
    int h = hit(k, faulty).k1;
    auto value = [&](int net, int step) { return faulty ? faulty_net(net, step) : good_net(net, step); };
    Pair data = value(mac.write_data[bit], 0);
    Pair result = fresh();
    clause2(-result.k1, h);
    clause2(-result.k1, data.k1);
    clause2(-result.k0, h);
    clause2(-result.k0, data.k0);
    if (!mac.write_mask.empty()) {
        Pair mask = value(mac.write_mask[bit], 0);
        clause2(-result.k1, mask.k1);
        clause2(-result.k0, mask.k1);
    }
    return result;
}

// Nets and states the fault can reach, with the known values the faulty machine can take there
void Encoder::propagate_structure()
{
    differs.resize(steps);
    for (auto &d : differs) d.assign(m.net_count, 0);
    flop_differs.resize(steps + 1);
    for (auto &d : flop_differs) d.assign(m.flops.size(), 0);
    faulty_known.resize(steps);
    for (auto &k : faulty_known) k.resize(m.net_count);
    faulty_state_known.resize(steps + 1);
    for (auto &k : faulty_state_known) k.resize(m.flops.size());
    macro_differs.assign(m.macros.size(), 0);
    int fault_gate = m.gate_of_instance[fault.instance];
    int fault_flop = m.flop_of_instance[fault.instance];
    uint8_t forced = fault_value ? 2 : 1;
    auto good_known = [&](int s, int net) -> uint8_t { return known ? known->nets[s][net] : 3; };
    auto good_state_known = [&](int s, int f) -> uint8_t { return known ? known->states[s][f] : 3; };
    auto site_known = [&](int s) -> uint8_t { return transition ? (uint8_t)(good_known(s, fault.net) | forced) : forced; };
    auto invert_known = [](uint8_t c) { return (uint8_t)(((c & 1) << 1) | ((c >> 1) & 1)); };
    std::vector<int> work;
    uint8_t reg[256];
    for (int s = 0; s < steps; s++) {
        std::vector<char> &d = differs[s];
        std::vector<uint8_t> &fk = faulty_known[s];
        work.clear();
        touched.clear();
        auto seed = [&](int net, uint8_t value) {
            if (net < 0) return;
            fk[net] = value;
            if (!d[net]) d[net] = 1, work.push_back(net);
        };
        for (size_t f = 0; f < m.flops.size(); f++)
            if (flop_differs[s][f]) seed(m.flops[f].state_net, invert_known(faulty_state_known[s][f]));
        // A multicycle pin reads the step before as well, so a difference there reaches its gate now
        bool unsettled = m.through_count > 0 && s > 0 && !p.steps[s].settled;
        if (unsettled)
            for (int net : m.through_net_list) {
                if (!differs[s - 1][net]) continue;
                for (const Fanout &fo : m.fanout[net]) {
                    if (fo.kind != Fanout::gate || !m.through(fo.index, fo.pin)) continue;
                    touched.push_back(m.gate_of_instance[fo.index]);
                    const Instance &inst = m.instances[fo.index];
                    const CellType &t = m.types[inst.type];
                    for (size_t q = 0; q < t.pins.size(); q++) {
                        int out = inst.nets[q];
                        if (t.output[q] && out >= 0 && !d[out]) d[out] = 1, work.push_back(out);
                    }
                }
            }
        if (p.cls == MACRO && s == 2)
            for (size_t k = 0; k < m.macros.size(); k++)
                if (macro_differs[k])
                    for (int net : m.macros[k].read_data) seed(net, 3);
        if (active(s)) {
            if (fault.output) {
                seed(fault.net, site_known(s));
            } else if (fault_gate >= 0) {
                touched.push_back(fault_gate);
                const Instance &inst = m.instances[fault.instance];
                const CellType &t = m.types[inst.type];
                for (size_t q = 0; q < t.pins.size(); q++) {
                    int out = inst.nets[q];
                    if (t.output[q] && out >= 0 && !d[out]) d[out] = 1, work.push_back(out);
                }
            }
        }
        while (!work.empty()) {
            int net = work.back();
            work.pop_back();
            for (const Fanout &fo : m.fanout[net]) {
                if (fo.kind != Fanout::gate) continue;
                touched.push_back(m.gate_of_instance[fo.index]);
                const Instance &inst = m.instances[fo.index];
                const CellType &t = m.types[inst.type];
                for (size_t q = 0; q < t.pins.size(); q++) {
                    int out = inst.nets[q];
                    if (t.output[q] && out >= 0 && !d[out]) d[out] = 1, work.push_back(out);
                }
            }
        }

        // Faulty known values in level order
        std::sort(touched.begin(), touched.end());
        touched.erase(std::unique(touched.begin(), touched.end()), touched.end());
        for (int g : touched) {
            int instance = m.gates[g].instance;
            const Instance &inst = m.instances[instance];
            const CellType &t = m.types[inst.type];
            for (size_t q = 0; q < t.pins.size(); q++) {
                if (t.output[q]) continue;
                int net = inst.nets[q];
                reg[q] = net < 0 ? 0 : d[net] ? fk[net] : good_known(s, net);
                if (unsettled && net >= 0 && m.through(instance, (int)q))
                    reg[q] &= differs[s - 1][net] ? faulty_known[s - 1][net] : good_known(s - 1, net);
                if (active(s) && !fault.output && instance == fault.instance && (int)q == fault.pin) reg[q] = site_known(s);
            }
            evaluate_known(t.program, reg);
            for (size_t q = 0; q < t.pins.size(); q++) {
                int net = inst.nets[q];
                if (!t.output[q] || net < 0) continue;
                if (active(s) && fault.output && net == fault.net) continue;
                d[net] = 1;
                fk[net] = reg[t.program.output_register[q]];
            }
        }

        for (size_t f = 0; f < m.flops.size(); f++) {
            const Flop &fl = m.flops[f];
            if (!updates((int)f, s)) {
                flop_differs[s + 1][f] = flop_differs[s][f];
                faulty_state_known[s + 1][f] = faulty_state_known[s][f];
                continue;
            }
            bool here = active(s) && !fault.output && (int)f == fault_flop;
            bool touched_flop = (fl.d >= 0 && d[fl.d]) || (fl.se >= 0 && d[fl.se]) || (fl.si >= 0 && d[fl.si]) ||
                                (fl.enable_net >= 0 && d[fl.enable_net]) || (fl.enable_net >= 0 && flop_differs[s][f]) || here;
            flop_differs[s + 1][f] = touched_flop;
            if (!touched_flop) continue;
            auto k = [&](int net, int pin) -> uint8_t {
                if (here && pin == fault.pin) return site_known(s);
                if (net < 0) return 0;
                return d[net] ? fk[net] : good_known(s, net);
            };
            uint8_t state = flop_differs[s][f] ? faulty_state_known[s][f] : good_state_known(s, (int)f);
            faulty_state_known[s + 1][f] = known_flop_next(k(fl.d, fl.d_pin), k(fl.se, fl.se_pin), k(fl.si, fl.si_pin),
                                                           k(fl.enable_net, -2), state, fl.se_pin >= 0, fl.enable_net >= 0);
        }
        if (p.cls == MACRO && s < 2)
            for (size_t k = 0; k < m.macros.size(); k++) {
                const Macro &mac = m.macros[k];
                auto any = [&](const std::vector<int> &nets) {
                    for (int net : nets)
                        if (net >= 0 && d[net]) return true;
                    return false;
                };
                if (any(mac.read_addr) || any(mac.write_addr) || any(mac.write_data) || any(mac.write_mask) ||
                    any({mac.chip_enable, mac.write_enable, mac.read_enable}))
                    macro_differs[k] = 1;
            }
    }
}

// 1: encoded; 0: no structural path to an observed flop; -1: every path ends in a flop whose good or
// faulty value cannot be known, or the fault cannot be excited.
int Encoder::build()
{
    propagate_structure();
    std::vector<int> observed;
    bool reached = false;
    for (size_t f = 0; f < m.flops.size(); f++) {
        if (!flop_differs[steps][f] || !observe[f]) continue;
        reached = true;
        if (macro_fed[f]) macro_unknown = true;
        if (known && use_known) {
            uint8_t g = known->states[steps][f], b = faulty_state_known[steps][f];
            if (!((g & 2) && (b & 1)) && !((g & 1) && (b & 2))) continue;
        }
        observed.push_back((int)f);
    }
    if (!reached) return 0;
    if (use_known) {
        uint8_t against = fault_value ? 1 : 2, excite = 0;
        for (int s = 0; s < steps; s++)
            if (active(s)) excite |= known->nets[s][fault.net];
        if (!(excite & against)) observed.clear();
        if (transition && !(known->nets[pre][fault.net] & (fault_value ? 2 : 1))) observed.clear();
    }
    if (observed.empty()) return -1;
    if (observe_limit > 0 && (int)observed.size() > observe_limit) {
        truncated = true;
        std::stable_sort(observed.begin(), observed.end(), [&](int a, int b) { return support[a] < support[b]; });
        observed.resize(observe_limit);
    }

    if (transition) {
        Pair before = good_net(fault.net, pre);
        solver.add(fault_value ? before.k1 : before.k0);
        solver.add(0);
    }
    std::vector<int> detect;
    for (int f : observed) {
        Pair g = good_state(f, steps), b = faulty_state(f, steps);
        if (g == b) continue;
        int d1 = and_lit(g.k1, b.k0), d0 = and_lit(g.k0, b.k1);
        if (d1 != -truth) detect.push_back(d1);
        if (d0 != -truth) detect.push_back(d0);
    }
    if (detect.empty()) return -1;
    for (int d : detect) solver.add(d);
    solver.add(0);
    return 1;
}

// Good machine only: every chosen macro reads at pulse 2 the word that pulse 1 wrote
bool Encoder::build_access(uint32_t macros)
{
    differs.resize(steps);
    for (auto &d : differs) d.assign(m.net_count, 0);
    flop_differs.resize(steps + 1);
    for (auto &d : flop_differs) d.assign(m.flops.size(), 0);
    bool any = false;
    for (size_t k = 0; k < m.macros.size(); k++) {
        if (!((macros >> k) & 1)) continue;
        int h = hit((int)k, false).k1;
        solver.add(h);
        solver.add(0);
        any = true;
    }
    return any;
}

}  // namespace

std::vector<int> flop_support_sizes(const Model &m)
{
    std::vector<int> sizes(m.flops.size(), 0);
    std::vector<int> seen(m.net_count, -1), work;
    for (size_t f = 0; f < m.flops.size(); f++) {
        const Flop &fl = m.flops[f];
        work.clear();
        for (int net : {fl.d, fl.se, fl.si, fl.enable_net})
            if (net >= 0 && seen[net] != (int)f) seen[net] = (int)f, work.push_back(net);
        int count = 0;
        while (!work.empty()) {
            int net = work.back();
            work.pop_back();
            int d = m.driver_instance[net];
            if (d < 0 || m.gate_of_instance[d] < 0) {
                count++;
                continue;
            }
            const Instance &inst = m.instances[d];
            const CellType &t = m.types[inst.type];
            for (size_t q = 0; q < t.pins.size(); q++) {
                int in = inst.nets[q];
                if (!t.output[q] && in >= 0 && seen[in] != (int)f) seen[in] = (int)f, work.push_back(in);
            }
        }
        sizes[f] = count;
    }
    return sizes;
}

// Flops with a macro read among the sources of their inputs
std::vector<uint8_t> macro_fed_flops(const Model &m)
{
    std::vector<uint8_t> fed(m.net_count, 0), result(m.flops.size(), 0);
    for (const Macro &mac : m.macros)
        for (int net : mac.read_data)
            if (net >= 0) fed[net] = 1;
    for (const Gate &g : m.gates) {
        const Instance &inst = m.instances[g.instance];
        const CellType &t = m.types[inst.type];
        uint8_t any = 0;
        for (size_t q = 0; q < t.pins.size(); q++)
            if (!t.output[q] && inst.nets[q] >= 0) any |= fed[inst.nets[q]];
        for (size_t q = 0; q < t.pins.size(); q++)
            if (t.output[q] && inst.nets[q] >= 0) fed[inst.nets[q]] = any;
    }
    for (size_t f = 0; f < m.flops.size(); f++) {
        const Flop &fl = m.flops[f];
        for (int net : {fl.d, fl.se, fl.si, fl.enable_net})
            if (net >= 0 && fed[net]) result[f] = 1;
    }
    return result;
}

SatGenerator::SatGenerator(const Model &m, const std::vector<std::vector<bool>> &mask, const std::vector<int> &support)
    : model(m), masked(mask), support(support), macro_fed(macro_fed_flops(m)), scratch(new SatScratch)
{
}

SatGenerator::~SatGenerator() = default;

SatAnswer SatGenerator::generate(const Protocol &p, const SimFault &fault, SatMode mode, const Cube *fixed, int conflicts, int observe_limit)
{
    SatAnswer answer;
    bool stuck = fault.model <= 1;
    bool at_speed = p.cls == TRANSITION || p.cls == MACRO;
    std::vector<uint8_t> observe(model.flops.size(), 1);
    for (size_t f = 0; f < model.flops.size(); f++) {
        const Flop &fl = model.flops[f];
        if (at_speed && masked[p.clock][f]) observe[f] = 0;
        if (!stuck && (fl.clock != p.clock || fl.fall)) observe[f] = 0;
    }
    auto t0 = std::chrono::steady_clock::now();
    Encoder e(model, p, fault, mode, observe, support, macro_fed, observe_limit, *scratch);
    int built = e.build();
    if (built <= 0) {
        answer.status = built == 0 ? SAT_NO_PATH : SAT_X_BLOCKED;
        answer.macro_unknown = e.macro_unknown;
        answer.x_seen = true;
        return answer;
    }
    if (fixed) {
        for (size_t f = 0; f < model.flops.size(); f++)
            if (e.load_var[f] && fixed->load[f] >= 0) e.solver.assume(fixed->load[f] ? e.load_var[f] : -e.load_var[f]);
        if (e.rst_var && fixed->rst >= 0) e.solver.assume(fixed->rst ? e.rst_var : -e.rst_var);
        if (e.reg_rst_var && fixed->reg_rst >= 0) e.solver.assume(fixed->reg_rst ? e.reg_rst_var : -e.reg_rst_var);
        for (size_t i = 0; i < fixed->driven.size(); i++)
            if (e.driven_var[i] && fixed->driven[i] >= 0) e.solver.assume(fixed->driven[i] ? e.driven_var[i] : -e.driven_var[i]);
    }
    // Loads the solution leaves free take a pseudo-random value per fault, which detects far more
    // of the other faults than an all-zero default does
    uint64_t state = 0x9e3779b97f4a7c15ull * (uint64_t)(fault.instance * 8 + fault.pin * 4 + fault.model + 1);
    for (size_t f = 0; f < model.flops.size(); f++) {
        if (!e.load_var[f]) continue;
        state ^= state << 13, state ^= state >> 7, state ^= state << 17;
        int fill = control_fill(model, (int)f, p.cls, 0);
        bool high = fill >= 0 ? fill == 1 : ((state >> 11) & 1) != 0;
        e.solver.phase(high ? e.load_var[f] : -e.load_var[f]);
    }
    e.solver.limit("conflicts", conflicts);
    auto t1 = std::chrono::steady_clock::now();
    int result = e.solver.solve();
    if (getenv("ATPG_SAT_TIMING"))
        fprintf(stderr, "sat: build %.3f s solve %.3f s vars %d result %d fault %s/%d %d mode %d fixed %d limit %d\n",
                std::chrono::duration<double>(t1 - t0).count(), std::chrono::duration<double>(std::chrono::steady_clock::now() - t1).count(),
                e.solver.vars(), result, model.instances[fault.instance].name.c_str(), fault.pin, fault.model, (int)mode, fixed != nullptr,
                observe_limit);
    answer.macro_unknown = e.macro_unknown;
    answer.x_seen = e.x_seen;
    answer.complete = !e.truncated && !fixed;
    if (result == 10) {
        answer.status = SAT_FOUND;
        answer.cube.load.assign(model.flops.size(), -1);
        for (size_t f = 0; f < model.flops.size(); f++)
            if (e.load_var[f]) answer.cube.load[f] = e.solver.val(e.load_var[f]) > 0 ? 1 : 0;
        if (e.rst_var) answer.cube.rst = e.solver.val(e.rst_var) > 0 ? 1 : 0;
        if (e.reg_rst_var) answer.cube.reg_rst = e.solver.val(e.reg_rst_var) > 0 ? 1 : 0;
        answer.cube.driven.assign(e.driven_var.size(), -1);
        for (size_t i = 0; i < e.driven_var.size(); i++)
            if (e.driven_var[i]) answer.cube.driven[i] = e.solver.val(e.driven_var[i]) > 0 ? 1 : 0;
        // A macro pattern tests the real read of the macros it reads back, unless the answer needs their bypass
        for (size_t k = 0; k < model.macros.size(); k++) {
            int flop = model.bypass_flop[k];
            if ((e.macro_reads >> k) & 1 && (flop < 0 || answer.cube.load[flop] != 1)) answer.cube.macro_targets |= 1u << k;
        }
    } else if (result == 20) {
        answer.status = SAT_UNSAT;
    } else {
        answer.status = SAT_ABORTED;
    }
    return answer;
}

SatAnswer SatGenerator::macro_access(const Protocol &p, uint32_t macros, uint64_t seed, int conflicts)
{
    SatAnswer answer;
    SimFault none{-1, -1, -1, false, 0};
    std::vector<uint8_t> observe(model.flops.size(), 0);
    Encoder e(model, p, none, THREE_VALUED, observe, support, macro_fed, 0, *scratch);
    if (!e.build_access(macros)) return answer;
    uint64_t state = seed | 1;
    for (size_t f = 0; f < model.flops.size(); f++) {
        if (!e.load_var[f]) continue;
        state ^= state << 13, state ^= state >> 7, state ^= state << 17;
        int fill = control_fill(model, (int)f, p.cls, macros);
        bool high = fill >= 0 ? fill == 1 : ((state >> 11) & 1) != 0;
        e.solver.phase(high ? e.load_var[f] : -e.load_var[f]);
    }
    e.solver.limit("conflicts", conflicts);
    int result = e.solver.solve();
    if (result == 10) {
        answer.status = SAT_FOUND;
        answer.cube.load.assign(model.flops.size(), -1);
        for (size_t f = 0; f < model.flops.size(); f++)
            if (e.load_var[f]) answer.cube.load[f] = e.solver.val(e.load_var[f]) > 0 ? 1 : 0;
        if (e.rst_var) answer.cube.rst = e.solver.val(e.rst_var) > 0 ? 1 : 0;
        if (e.reg_rst_var) answer.cube.reg_rst = e.solver.val(e.reg_rst_var) > 0 ? 1 : 0;
        answer.cube.driven.assign(e.driven_var.size(), -1);
        for (size_t i = 0; i < e.driven_var.size(); i++)
            if (e.driven_var[i]) answer.cube.driven[i] = e.solver.val(e.driven_var[i]) > 0 ? 1 : 0;
        answer.cube.macro_targets = macros;
    } else {
        answer.status = result == 20 ? SAT_UNSAT : SAT_ABORTED;
    }
    return answer;
}
