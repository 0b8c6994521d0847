#include <algorithm>
#include <atomic>
#include <cstdint>
#include <exception>
#include <functional>
#include <memory>
#include <new>
#include <string>
#include <thread>
#include <vector>

namespace {

using Word = std::uint64_t;
constexpr Word all = ~Word(0);

enum Op : std::uint8_t {
    op_buf,
    op_not,
    op_and,
    op_nand,
    op_or,
    op_nor,
    op_xor,
    op_xnor,
    op_mux,
    op_const0,
    op_const1,
    op_constx,
    op_count
};

struct Pair {
    Word v0;
    Word v1;
};

inline bool same(const Pair& a, const Pair& b)
{
    return a.v0 == b.v0 && a.v1 == b.v1;
}

thread_local std::string last_error;

struct Model {
    int nets = 0;
    int gates = 0;
    std::vector<std::uint8_t> op;
    std::vector<std::int32_t> out;
    std::vector<std::int32_t> first;
    std::vector<std::int32_t> fanin;
    std::vector<std::int32_t> sources;
    std::vector<std::int32_t> observed;
    std::vector<std::uint8_t> observed_kind;
    std::vector<std::int32_t> state_q;
    std::vector<std::int32_t> state_next;

    std::vector<std::int32_t> driver;
    std::vector<std::int32_t> source_of;
    std::vector<std::int32_t> pair_of_q;
    std::vector<std::int32_t> level;
    int levels = 0;
    std::vector<std::int32_t> fanout_first;
    std::vector<std::int32_t> fanout;
    std::vector<std::uint8_t> observe_flags;
    std::vector<std::int32_t> input_positions;
    int copies = 1;
    int stride = 0;
};

// the planted error inverts every forced stuck value, for the known-answer tests to catch
inline Pair forced(int value)
{
#ifdef FSIM_PLANTED_ERROR
    value = !value;
#endif
    return value ? Pair{0, all} : Pair{all, 0};
}

inline Pair from_code(std::uint8_t code)
{
    if (code == 0)
        return {all, 0};
    if (code == 1)
        return {0, all};
    return {0, 0};
}

// three-valued evaluation of one word
template <class Fetch>
inline Pair evaluate(std::uint8_t op, const std::int32_t* in, int count, Fetch&& fetch)
{
    switch (op) {
    case op_buf:
        return fetch(in[0]);
    case op_not: {
        Pair a = fetch(in[0]);
        return {a.v1, a.v0};
    }
    case op_and:
    case op_nand: {
        Word zero = 0, one = all;
        for (int i = 0; i < count; ++i) {
            Pair a = fetch(in[i]);
            zero |= a.v0;
            one &= a.v1;
        }
        return op == op_and ? Pair{zero, one} : Pair{one, zero};
    }
    case op_or:
    case op_nor: {
        Word zero = all, one = 0;
        for (int i = 0; i < count; ++i) {
            Pair a = fetch(in[i]);
            zero &= a.v0;
            one |= a.v1;
        }
        return op == op_or ? Pair{zero, one} : Pair{one, zero};
    }
    case op_xor:
    case op_xnor: {
        Pair r = fetch(in[0]);
        for (int i = 1; i < count; ++i) {
            Pair b = fetch(in[i]);
            r = {(r.v0 & b.v0) | (r.v1 & b.v1), (r.v0 & b.v1) | (r.v1 & b.v0)};
        }
        return op == op_xor ? r : Pair{r.v1, r.v0};
    }
    case op_mux: {
        Pair s = fetch(in[0]), a = fetch(in[1]), b = fetch(in[2]);
        return {(s.v0 & a.v0) | (s.v1 & b.v0) | (a.v0 & b.v0),
                (s.v0 & a.v1) | (s.v1 & b.v1) | (a.v1 & b.v1)};
    }
    case op_const0:
        return {all, 0};
    case op_const1:
        return {0, all};
    default:
        return {0, 0};
    }
}

bool fail(const std::string& message)
{
    last_error = message;
    return false;
}

int refuse(const std::string& message)
{
    last_error = message;
    return -1;
}

std::string at(const char* what, long index)
{
    return std::string(what) + " " + std::to_string(index);
}

bool build(Model& m)
{
    if (m.nets < 0 || m.gates < 0)
        return fail("negative net or gate count");
    if (m.first[0] != 0 || m.first[m.gates] != static_cast<std::int32_t>(m.fanin.size()))
        return fail("first[] does not span fanin[]");

    // drivers and sources
    m.driver.assign(m.nets, -1);
    m.source_of.assign(m.nets, -1);
    for (std::size_t s = 0; s < m.sources.size(); ++s) {
        int net = m.sources[s];
        if (net < 0 || net >= m.nets)
            return fail(at("source out of range at position", s));
        if (m.source_of[net] >= 0)
            return fail(at("net listed twice as a source:", net));
        m.source_of[net] = static_cast<std::int32_t>(s);
    }
    for (int g = 0; g < m.gates; ++g) {
        int net = m.out[g];
        if (net < 0 || net >= m.nets)
            return fail(at("output out of range at gate", g));
        if (m.source_of[net] >= 0)
            return fail(at("source net driven by gate", g));
        if (m.driver[net] >= 0)
            return fail(at("net driven twice:", net));
        m.driver[net] = g;
    }
    for (int net = 0; net < m.nets; ++net)
        if (m.driver[net] < 0 && m.source_of[net] < 0)
            return fail(at("net neither driven nor a source:", net));

    // fanin counts, order and levels
    m.level.assign(m.gates, 0);
    m.levels = 0;
    for (int g = 0; g < m.gates; ++g) {
        int begin = m.first[g], end = m.first[g + 1];
        int count = end - begin;
        if (count < 0 || end > static_cast<int>(m.fanin.size()))
            return fail(at("first[] out of order at gate", g));
        std::uint8_t op = m.op[g];
        if (op >= op_count)
            return fail(at("unknown op at gate", g));
        bool ok = op == op_buf || op == op_not ? count == 1
                  : op == op_mux              ? count == 3
                  : op >= op_const0           ? count == 0
                                              : count >= 1;
        if (!ok)
            return fail(at("wrong input count at gate", g));
        int level = 0;
        for (int i = begin; i < end; ++i) {
            int net = m.fanin[i];
            if (net < 0 || net >= m.nets)
                return fail(at("input out of range at gate", g));
            int d = m.driver[net];
            if (d >= g)
                return fail(at("gates not in topological order at gate", g));
            if (d >= 0)
                level = std::max(level, m.level[d] + 1);
        }
        m.level[g] = level;
        m.levels = std::max(m.levels, level + 1);
    }

    // fanout lists
    m.fanout_first.assign(m.nets + 1, 0);
    for (int g = 0; g < m.gates; ++g)
        for (int i = m.first[g]; i < m.first[g + 1]; ++i)
            if (i == m.first[g] || std::find(&m.fanin[m.first[g]], &m.fanin[i], m.fanin[i]) == &m.fanin[i])
                ++m.fanout_first[m.fanin[i] + 1];
    for (int net = 0; net < m.nets; ++net)
        m.fanout_first[net + 1] += m.fanout_first[net];
    m.fanout.assign(m.fanout_first[m.nets], 0);
    std::vector<std::int32_t> fill(m.fanout_first.begin(), m.fanout_first.end() - 1);
    for (int g = 0; g < m.gates; ++g)
        for (int i = m.first[g]; i < m.first[g + 1]; ++i)
            if (i == m.first[g] || std::find(&m.fanin[m.first[g]], &m.fanin[i], m.fanin[i]) == &m.fanin[i])
                m.fanout[fill[m.fanin[i]]++] = g;

    // observed nets
    m.observe_flags.assign(m.nets, 0);
    for (std::size_t k = 0; k < m.observed.size(); ++k) {
        int net = m.observed[k];
        if (net < 0 || net >= m.nets)
            return fail(at("observed net out of range at index", k));
        if (m.observed_kind[k] > 1)
            return fail(at("observed kind neither 0 nor 1 at index", k));
        m.observe_flags[net] |= m.observed_kind[k] == 0 ? 1 : 2;
    }

    // state pairs
    m.pair_of_q.assign(m.nets, -1);
    for (std::size_t p = 0; p < m.state_q.size(); ++p) {
        int q = m.state_q[p], next = m.state_next[p];
        if (q < 0 || q >= m.nets || next < 0 || next >= m.nets)
            return fail(at("state pair out of range at", p));
        if (m.source_of[q] < 0)
            return fail(at("state pair's q is not a source at", p));
        if (m.pair_of_q[q] >= 0)
            return fail(at("q net in two state pairs:", q));
        m.pair_of_q[q] = static_cast<std::int32_t>(p);
    }
    for (std::size_t s = 0; s < m.sources.size(); ++s)
        if (m.pair_of_q[m.sources[s]] < 0)
            m.input_positions.push_back(static_cast<std::int32_t>(s));
    return true;
}

// work items in chunks over threads
void parallel(int count, int threads, int chunk, const std::function<void(int, int, int)>& work)
{
    threads = std::max(1, std::min(threads, (count + chunk - 1) / chunk));
    std::atomic<int> next{0};
    std::exception_ptr error;
    std::atomic<bool> failed{false};
    auto run = [&](int thread) {
        try {
            for (;;) {
                int begin = next.fetch_add(chunk);
                if (begin >= count || failed.load())
                    break;
                work(thread, begin, std::min(count, begin + chunk));
            }
        } catch (...) {
            if (!failed.exchange(true))
                error = std::current_exception();
        }
    };
    if (threads == 1) {
        run(0);
    } else {
        std::vector<std::thread> pool;
        for (int t = 0; t < threads; ++t)
            pool.emplace_back(run, t);
        for (auto& t : pool)
            t.join();
    }
    if (error)
        std::rethrow_exception(error);
}

// good machine of one word
void simulate_good(const Model& m, const Word* values0, const Word* values1, int words, int word,
                   Pair* good)
{
    for (std::size_t s = 0; s < m.sources.size(); ++s)
        good[m.sources[s]] = {values0[s * words + word], values1[s * words + word]};
    auto fetch = [good](int net) { return good[net]; };
    for (int g = 0; g < m.gates; ++g) {
        int begin = m.first[g];
        good[m.out[g]] = evaluate(m.op[g], &m.fanin[begin], m.first[g + 1] - begin, fetch);
    }
}

struct Scratch {
    std::vector<Pair> faulty;
    std::vector<std::uint32_t> net_mark;
    std::vector<std::uint32_t> gate_mark;
    std::vector<std::vector<std::int32_t>> bucket;
    std::uint32_t stamp = 0;

    explicit Scratch(const Model& m)
        : faulty(m.nets), net_mark(m.nets, 0), gate_mark(m.gates, 0), bucket(m.levels)
    {
    }

    std::uint32_t next_stamp()
    {
        if (++stamp == 0) {
            std::fill(net_mark.begin(), net_mark.end(), 0);
            std::fill(gate_mark.begin(), gate_mark.end(), 0);
            stamp = 1;
        }
        return stamp;
    }
};

// event-driven propagation of one fault
Word propagate(const Model& m, const Pair* good, Scratch& s, int site, int value, Word strobe,
               bool whole)
{
    Pair forced_value = forced(value);
    std::uint32_t stamp = s.next_stamp();
    bool differs = false;
    for (int c = 0; c < m.copies; ++c)
        differs = differs || !same(forced_value, good[site + c * m.stride]);
    if (!differs)
        return 0;
    auto is_site = [&](int net) {
        return m.copies > 1 && net >= site && (net - site) % m.stride == 0 && (net - site) / m.stride < m.copies;
    };

    Word detected = 0;
    int low = m.levels, high = -1;
    auto change = [&](int net, const Pair& v) {
        s.faulty[net] = v;
        s.net_mark[net] = stamp;
        if (std::uint8_t flags = m.observe_flags[net]) {
            Word mask = (flags & 1 ? all : 0) | (flags & 2 ? strobe : 0);
            detected |= ((good[net].v0 & v.v1) | (good[net].v1 & v.v0)) & mask;
        }
        for (int i = m.fanout_first[net]; i < m.fanout_first[net + 1]; ++i) {
            int g = m.fanout[i];
            if (s.gate_mark[g] != stamp) {
                s.gate_mark[g] = stamp;
                int level = m.level[g];
                s.bucket[level].push_back(g);
                low = std::min(low, level);
                high = std::max(high, level);
            }
        }
    };
    auto fetch = [&](int net) { return s.net_mark[net] == stamp ? s.faulty[net] : good[net]; };

    for (int c = 0; c < m.copies; ++c)
        if (!same(forced_value, good[site + c * m.stride]))
            change(site + c * m.stride, forced_value);
    for (int level = low; level <= high; ++level) {
        auto& bucket = s.bucket[level];
        for (std::size_t i = 0; i < bucket.size(); ++i) {
            int g = bucket[i];
            if (is_site(m.out[g]))
                continue;
            int begin = m.first[g];
            Pair v = evaluate(m.op[g], &m.fanin[begin], m.first[g + 1] - begin, fetch);
            if (!same(v, good[m.out[g]]))
                change(m.out[g], v);
        }
        bucket.clear();
        if (detected == all && !whole) {
            for (int rest = level + 1; rest <= high; ++rest)
                s.bucket[rest].clear();
            break;
        }
    }
    return detected;
}

// shift cone in local numbering
struct Program {
    int nets = 0;
    int sources = 0;
    std::vector<std::int32_t> local;
    std::vector<std::uint8_t> op;
    std::vector<std::int32_t> out;
    std::vector<std::int32_t> first;
    std::vector<std::int32_t> fanin;
    int static_gates = 0;
    std::vector<std::int32_t> driver;
    std::vector<std::int32_t> level;
    int levels = 0;
    std::vector<std::int32_t> fanout_first, fanout;
    std::vector<std::int32_t> input_net, input_column;
    std::vector<std::uint8_t> input_static;
    std::vector<std::int32_t> q_net, next_net, q_pair;
    std::vector<std::uint8_t> initial;
    std::vector<std::int32_t> pairs_first, pairs;
    std::vector<std::int32_t> compare_net;
};

Program plan_shift(const Model& m, int cycles, const std::uint8_t* inputs, const std::uint8_t* initial,
                   int compared, const std::int32_t* compare)
{
    Program p;
    int columns = static_cast<int>(m.input_positions.size());

    // cone of the compared nets
    std::vector<std::uint8_t> needed(m.nets, 0);
    std::vector<std::int32_t> work;
    auto need = [&](int net) {
        if (!needed[net]) {
            needed[net] = 1;
            work.push_back(net);
        }
    };
    for (int k = 0; k < compared; ++k)
        need(m.observed[compare[k]]);
    while (!work.empty()) {
        int net = work.back();
        work.pop_back();
        int g = m.driver[net];
        if (g >= 0)
            for (int i = m.first[g]; i < m.first[g + 1]; ++i)
                need(m.fanin[i]);
        int pair = m.pair_of_q[net];
        if (pair >= 0)
            need(m.state_next[pair]);
    }

    // steady inputs and static gates
    std::vector<std::uint8_t> steady(m.nets, 0);
    for (int c = 0; c < columns; ++c) {
        int net = m.sources[m.input_positions[c]];
        bool constant = true;
        for (int t = 1; t < cycles && constant; ++t)
            constant = inputs[static_cast<std::size_t>(t) * columns + c] == inputs[c];
        steady[net] = constant;
    }
    std::vector<std::int32_t> static_list, dynamic_list;
    for (int g = 0; g < m.gates; ++g) {
        if (!needed[m.out[g]])
            continue;
        bool constant = true;
        for (int i = m.first[g]; i < m.first[g + 1] && constant; ++i)
            constant = steady[m.fanin[i]];
        steady[m.out[g]] = constant;
        (constant ? static_list : dynamic_list).push_back(g);
    }

    // sort the gates of a level by op, which keeps the evaluation's branches predictable
    auto by_level = [&](int a, int b) {
        return m.level[a] != m.level[b] ? m.level[a] < m.level[b]
               : m.op[a] != m.op[b]     ? m.op[a] < m.op[b]
                                        : a < b;
    };
    std::sort(static_list.begin(), static_list.end(), by_level);
    std::sort(dynamic_list.begin(), dynamic_list.end(), by_level);

    // local numbering
    p.local.assign(m.nets, -1);
    for (int net : m.sources)
        if (needed[net])
            p.local[net] = p.nets++;
    p.sources = p.nets;
    for (auto* list : {&static_list, &dynamic_list})
        for (int g : *list)
            p.local[m.out[g]] = p.nets++;

    p.first.push_back(0);
    p.driver.assign(p.nets, -1);
    for (auto* list : {&static_list, &dynamic_list})
        for (int g : *list) {
            int level = 0;
            for (int i = m.first[g]; i < m.first[g + 1]; ++i) {
                int in = p.local[m.fanin[i]];
                p.fanin.push_back(in);
                if (p.driver[in] >= 0)
                    level = std::max(level, p.level[p.driver[in]] + 1);
            }
            p.driver[p.local[m.out[g]]] = static_cast<std::int32_t>(p.op.size());
            p.op.push_back(m.op[g]);
            p.out.push_back(p.local[m.out[g]]);
            p.first.push_back(static_cast<std::int32_t>(p.fanin.size()));
            p.level.push_back(level);
            p.levels = std::max(p.levels, level + 1);
        }
    p.static_gates = static_cast<int>(static_list.size());

    // fanout lists
    int gates = static_cast<int>(p.op.size());
    p.fanout_first.assign(p.nets + 1, 0);
    std::vector<std::int32_t> seen(p.nets, -1);
    for (int pass = 0; pass < 2; ++pass) {
        std::vector<std::int32_t> fill(p.fanout_first.begin(), p.fanout_first.end() - 1);
        std::fill(seen.begin(), seen.end(), -1);
        for (int g = 0; g < gates; ++g)
            for (int i = p.first[g]; i < p.first[g + 1]; ++i) {
                int in = p.fanin[i];
                if (seen[in] == g)
                    continue;
                seen[in] = g;
                if (pass == 0)
                    ++p.fanout_first[in + 1];
                else
                    p.fanout[fill[in]++] = g;
            }
        if (pass == 0) {
            for (int net = 0; net < p.nets; ++net)
                p.fanout_first[net + 1] += p.fanout_first[net];
            p.fanout.assign(p.fanout_first[p.nets], 0);
        }
    }

    for (int c = 0; c < columns; ++c) {
        int net = m.sources[m.input_positions[c]];
        if (!needed[net])
            continue;
        p.input_net.push_back(p.local[net]);
        p.input_column.push_back(c);
        p.input_static.push_back(steady[net]);
    }
    for (std::size_t pair = 0; pair < m.state_q.size(); ++pair)
        if (needed[m.state_q[pair]]) {
            p.q_net.push_back(p.local[m.state_q[pair]]);
            p.next_net.push_back(p.local[m.state_next[pair]]);
            p.initial.push_back(initial[pair]);
        }
    p.q_pair.assign(p.nets, -1);
    for (std::size_t pair = 0; pair < p.q_net.size(); ++pair)
        p.q_pair[p.q_net[pair]] = static_cast<std::int32_t>(pair);
    p.pairs_first.assign(p.nets + 1, 0);
    for (int net : p.next_net)
        ++p.pairs_first[net + 1];
    for (int net = 0; net < p.nets; ++net)
        p.pairs_first[net + 1] += p.pairs_first[net];
    p.pairs.assign(p.next_net.size(), 0);
    std::vector<std::int32_t> fill(p.pairs_first.begin(), p.pairs_first.end() - 1);
    for (std::size_t pair = 0; pair < p.next_net.size(); ++pair)
        p.pairs[fill[p.next_net[pair]]++] = static_cast<std::int32_t>(pair);

    for (int k = 0; k < compared; ++k)
        p.compare_net.push_back(p.local[m.observed[compare[k]]]);
    return p;
}

// fault-free machine per cycle, two bits a net
struct Trace {
    int words = 0;
    int settle = 0;
    std::vector<Word> planes;
    std::vector<std::uint8_t> constant;

    Pair at(int cycle, int net) const
    {
        const Word* row = &planes[static_cast<std::size_t>(2 * cycle) * words];
        Word zero = row[net >> 6] >> (net & 63) & 1;
        Word one = row[words + (net >> 6)] >> (net & 63) & 1;
        return {0 - zero, 0 - one};
    }
};

Trace simulate_trace(const Program& p, int cycles, const std::uint8_t* inputs, int columns)
{
    Trace trace;
    trace.words = (p.nets + 63) / 64;

    // held inputs settle after the test setup, and nets count as constant from there on
    for (int c = 0; c < columns; ++c) {
        int last = 0;
        for (int t = 1; t < cycles; ++t)
            if (inputs[static_cast<std::size_t>(t) * columns + c] != inputs[static_cast<std::size_t>(t - 1) * columns + c])
                last = t;
        if (2 * last < cycles)
            trace.settle = std::max(trace.settle, last);
    }

    trace.planes.assign(static_cast<std::size_t>(2 * cycles) * trace.words, 0);
    std::vector<Pair> value(p.nets, Pair{0, 0});
    std::vector<Pair> state(p.q_net.size());
    for (std::size_t i = 0; i < p.q_net.size(); ++i)
        state[i] = from_code(p.initial[i]);
    auto fetch = [&](int net) { return value[net]; };
    int gates = static_cast<int>(p.op.size());

    for (int t = 0; t < cycles; ++t) {
        const std::uint8_t* row = inputs + static_cast<std::size_t>(t) * columns;
        for (std::size_t i = 0; i < p.input_net.size(); ++i)
            if (t == 0 || !p.input_static[i])
                value[p.input_net[i]] = from_code(row[p.input_column[i]]);
        for (std::size_t i = 0; i < p.q_net.size(); ++i)
            value[p.q_net[i]] = state[i];
        for (int g = t == 0 ? 0 : p.static_gates; g < gates; ++g)
            value[p.out[g]] = evaluate(p.op[g], &p.fanin[p.first[g]], p.first[g + 1] - p.first[g], fetch);

        Word* zero = &trace.planes[static_cast<std::size_t>(2 * t) * trace.words];
        Word* one = zero + trace.words;
        for (int net = 0; net < p.nets; ++net) {
            zero[net >> 6] |= (value[net].v0 & 1) << (net & 63);
            one[net >> 6] |= (value[net].v1 & 1) << (net & 63);
        }
        for (std::size_t i = 0; i < p.next_net.size(); ++i)
            state[i] = value[p.next_net[i]];
    }

    // nets constant after the settle cycle
    std::vector<Word> zero(trace.words, all), one(trace.words, all);
    for (int t = trace.settle; t < cycles; ++t)
        for (int w = 0; w < trace.words; ++w) {
            zero[w] &= trace.planes[static_cast<std::size_t>(2 * t) * trace.words + w];
            one[w] &= trace.planes[static_cast<std::size_t>(2 * t + 1) * trace.words + w];
        }
    trace.constant.assign(p.nets, 2);
    for (int net = 0; net < p.nets && cycles > 0; ++net) {
        if (zero[net >> 6] >> (net & 63) & 1)
            trace.constant[net] = 0;
        else if (one[net >> 6] >> (net & 63) & 1)
            trace.constant[net] = 1;
    }
    return trace;
}

struct Force {
    std::int32_t net;
    Word mask;
    Word v0;
    Word v1;
};

struct Diverged {
    std::int32_t pair;
    Pair value;
};

// per-thread shift state
struct Machines {
    std::vector<Pair> faulty;
    std::vector<std::uint32_t> net_mark;
    std::vector<std::uint32_t> gate_mark;
    std::vector<std::int32_t> slot;
    std::vector<std::vector<std::int32_t>> bucket;
    std::vector<Force> force;
    std::vector<Diverged> diverged, next;
    std::vector<std::int32_t> reached;
    std::vector<std::uint8_t> affected, live;
    std::vector<std::int32_t> fanout_first, fanout;
    std::vector<std::int32_t> work;
    std::uint32_t stamp = 0;

    explicit Machines(const Program& p)
        : faulty(p.nets), net_mark(p.nets, 0), gate_mark(p.op.size(), 0), slot(p.nets, -1), bucket(p.levels),
          affected(p.nets), live(p.nets)
    {
    }

    std::uint32_t next_stamp()
    {
        if (++stamp == 0) {
            std::fill(net_mark.begin(), net_mark.end(), 0);
            std::fill(gate_mark.begin(), gate_mark.end(), 0);
            stamp = 1;
        }
        return stamp;
    }
};

// input i of gate g cannot change its output while another input that no fault of the group
// reaches holds a controlling value through every cycle (scan enable at 1 before a scan mux)
bool blocked(const Program& p, const std::uint8_t* constant, const std::vector<std::uint8_t>& affected, int g,
             int i)
{
    if (!constant)
        return false;
    const std::int32_t* in = &p.fanin[p.first[g]];
    int count = p.first[g + 1] - p.first[g];
    std::uint8_t op = p.op[g];
    if (op == op_mux) {
        if (i == 0 || affected[in[0]])
            return false;
        return constant[in[0]] == (i == 1 ? 1 : 0);
    }
    std::uint8_t control = op == op_and || op == op_nand ? 0 : op == op_or || op == op_nor ? 1 : 2;
    if (control == 2)
        return false;
    for (int j = 0; j < count; ++j)
        if (j != i && !affected[in[j]] && constant[in[j]] == control)
            return true;
    return false;
}

// active gates of a group, from its fault sites and the flops that already differ
void plan_group(const Program& p, const std::uint8_t* constant, Machines& mc)
{
    std::fill(mc.affected.begin(), mc.affected.end(), 0);
    std::fill(mc.live.begin(), mc.live.end(), 0);
    auto& work = mc.work;
    work.clear();
    auto affect = [&](int net) {
        if (!mc.affected[net]) {
            mc.affected[net] = 1;
            work.push_back(net);
        }
    };
    for (const Force& f : mc.force)
        affect(f.net);
    for (const Diverged& d : mc.diverged)
        affect(p.q_net[d.pair]);
    while (!work.empty()) {
        int net = work.back();
        work.pop_back();
        for (int k = p.fanout_first[net]; k < p.fanout_first[net + 1]; ++k) {
            int g = p.fanout[k];
            if (mc.affected[p.out[g]])
                continue;
            for (int i = p.first[g]; i < p.first[g + 1]; ++i)
                if (mc.affected[p.fanin[i]] && !blocked(p, constant, mc.affected, g, i - p.first[g])) {
                    affect(p.out[g]);
                    break;
                }
        }
        for (int k = p.pairs_first[net]; k < p.pairs_first[net + 1]; ++k)
            affect(p.q_net[p.pairs[k]]);
    }

    auto reach = [&](int net) {
        if (!mc.live[net]) {
            mc.live[net] = 1;
            work.push_back(net);
        }
    };
    for (int net : p.compare_net)
        reach(net);
    while (!work.empty()) {
        int net = work.back();
        work.pop_back();
        int g = p.driver[net];
        if (g >= 0) {
            for (int i = p.first[g]; i < p.first[g + 1]; ++i)
                if (!blocked(p, constant, mc.affected, g, i - p.first[g]))
                    reach(p.fanin[i]);
        } else if (p.q_pair[net] >= 0) {
            reach(p.next_net[p.q_pair[net]]);
        }
    }
    // active fanout lists
    mc.fanout_first.assign(p.nets + 1, 0);
    mc.fanout.clear();
    for (int net = 0; net < p.nets; ++net) {
        if (mc.affected[net])
            for (int k = p.fanout_first[net]; k < p.fanout_first[net + 1]; ++k) {
                int out = p.out[p.fanout[k]];
                if (mc.affected[out] && mc.live[out])
                    mc.fanout.push_back(p.fanout[k]);
            }
        mc.fanout_first[net + 1] = static_cast<std::int32_t>(mc.fanout.size());
    }
}

// up to 64 machines against the fault-free trace
// a lane that has failed gets its force lifted and its state reset to the fault-free one, so
// that it costs nothing more
void run_machines(const Program& p, const Trace& good, Machines& mc, int cycles, const std::uint8_t* expected,
                  int lanes, const std::int32_t* site, const std::uint8_t* value, std::int32_t* fail,
                  std::uint8_t* trace)
{
    int compared = static_cast<int>(p.compare_net.size());

    for (const Force& f : mc.force)
        mc.slot[f.net] = -1;
    mc.force.clear();
    mc.diverged.clear();
    Word alive = 0;
    for (int l = 0; l < lanes; ++l) {
        fail[l] = -1;
        alive |= Word(1) << l;
        if (site[l] < 0)
            continue;
        int net = site[l];
        if (mc.slot[net] < 0) {
            mc.slot[net] = static_cast<std::int32_t>(mc.force.size());
            mc.force.push_back(Force{net, 0, 0, 0});
        }
        Force& f = mc.force[mc.slot[net]];
        Word bit = Word(1) << l;
        Pair fv = forced(value[l]);
        f.mask |= bit;
        f.v0 |= fv.v0 & bit;
        f.v1 |= fv.v1 & bit;
    }

    // no net counts as constant before the held inputs settle
    for (int t = 0; t < cycles; ++t) {
        if (t == 0 || t == good.settle)
            plan_group(p, t == good.settle ? good.constant.data() : nullptr, mc);
        std::uint32_t stamp = mc.next_stamp();
        auto fetch = [&](int net) { return mc.net_mark[net] == stamp ? mc.faulty[net] : good.at(t, net); };
        int low = p.levels, high = -1;
        auto enqueue = [&](int g) {
            if (mc.gate_mark[g] != stamp) {
                mc.gate_mark[g] = stamp;
                int level = p.level[g];
                mc.bucket[level].push_back(g);
                low = std::min(low, level);
                high = std::max(high, level);
            }
        };
        auto schedule = [&](int net) {
            for (int i = mc.fanout_first[net]; i < mc.fanout_first[net + 1]; ++i)
                enqueue(mc.fanout[i]);
        };
        auto force = [&](int net, Pair v) {
            int s = mc.slot[net];
            if (s >= 0) {
                const Force& f = mc.force[s];
                v.v0 = (v.v0 & ~f.mask) | f.v0;
                v.v1 = (v.v1 & ~f.mask) | f.v1;
            }
            return v;
        };
        mc.reached.clear();
        auto change = [&](int net, const Pair& v) {
            mc.faulty[net] = v;
            mc.net_mark[net] = stamp;
            schedule(net);
            if (p.pairs_first[net] != p.pairs_first[net + 1])
                mc.reached.push_back(net);
        };

        // diverged flops and forced sources
        for (const Diverged& d : mc.diverged)
            change(p.q_net[d.pair], d.value);
        for (const Force& f : mc.force) {
            if (!f.mask)
                continue;
            if (f.net < p.sources) {
                Pair v = force(f.net, fetch(f.net));
                if (!same(v, good.at(t, f.net)))
                    change(f.net, v);
                else
                    mc.net_mark[f.net] = stamp - 1;
            } else {
                enqueue(p.driver[f.net]);
            }
        }

        for (int level = low; level <= high; ++level) {
            auto& bucket = mc.bucket[level];
            for (std::size_t i = 0; i < bucket.size(); ++i) {
                int g = bucket[i];
                int out = p.out[g];
                Pair v = force(out, evaluate(p.op[g], &p.fanin[p.first[g]], p.first[g + 1] - p.first[g], fetch));
                if (!same(v, good.at(t, out)))
                    change(out, v);
            }
            bucket.clear();
        }

        // strobe
        Word failed = 0;
        for (int k = 0; k < compared; ++k) {
            Pair v = fetch(p.compare_net[k]);
            if (trace)
                trace[static_cast<std::size_t>(t) * compared + k] = (v.v0 & 1) ? 0 : (v.v1 & 1) ? 1 : 2;
            std::uint8_t e = expected ? expected[static_cast<std::size_t>(t) * compared + k] : 2;
            if (e <= 1)
                failed |= (e == 0 ? v.v1 : v.v0) & alive;
        }
        for (Word bits = failed; bits; bits &= bits - 1)
            fail[__builtin_ctzll(bits)] = t;
        alive &= ~failed;
        if (!alive && !trace)
            break;
        if (failed)
            for (Force& f : mc.force) {
                f.mask &= alive;
                f.v0 &= alive;
                f.v1 &= alive;
            }

        // clock edge
        mc.next.clear();
        for (int net : mc.reached) {
            if (mc.net_mark[net] != stamp)
                continue;
            Pair g = good.at(t, net);
            Pair v = mc.faulty[net];
            v = {(v.v0 & alive) | (g.v0 & ~alive), (v.v1 & alive) | (g.v1 & ~alive)};
            if (same(v, g))
                continue;
            for (int i = p.pairs_first[net]; i < p.pairs_first[net + 1]; ++i)
                mc.next.push_back(Diverged{p.pairs[i], v});
        }
        std::swap(mc.diverged, mc.next);
    }
}

void shift_faults(const Program& p, const Trace& good, int cycles, const std::uint8_t* expected,
                  const std::vector<std::int32_t>& order, const std::vector<std::int32_t>& site,
                  const std::vector<std::uint8_t>& value, std::int32_t* fail, int threads)
{
    int count = static_cast<int>(order.size());
    int groups = (count + 63) / 64;
    std::vector<std::unique_ptr<Machines>> pool(std::max(1, threads));
    parallel(groups, threads, 1, [&](int thread, int begin, int end) {
        if (!pool[thread])
            pool[thread].reset(new Machines(p));
        for (int group = begin; group < end; ++group) {
            int base = group * 64;
            int used = std::min(64, count - base);
            std::int32_t result[64];
            run_machines(p, good, *pool[thread], cycles, expected, used, &site[base], &value[base], result,
                         nullptr);
            for (int l = 0; l < used; ++l)
                fail[order[base + l]] = result[l];
        }
    });
}

template <class Body>
int guarded(Body&& body)
{
    try {
        return body();
    } catch (const std::bad_alloc&) {
        last_error = "out of memory";
    } catch (const std::exception& e) {
        last_error = e.what();
    } catch (...) {
        last_error = "unknown error";
    }
    return -1;
}

} // namespace

extern "C" {

const char* fsim_error(void)
{
    return last_error.c_str();
}

int fsim_planted(void)
{
#ifdef FSIM_PLANTED_ERROR
    return 1;
#else
    return 0;
#endif
}

void* fsim_create(int nets, int gates, const std::uint8_t* op, const std::int32_t* out,
                  const std::int32_t* first, const std::int32_t* fanin, int sources,
                  const std::int32_t* source_nets, int observed, const std::int32_t* observed_nets,
                  const std::uint8_t* observed_kind, int pairs, const std::int32_t* state_q,
                  const std::int32_t* state_next)
{
    Model* m = nullptr;
    int status = guarded([&] {
        m = new Model;
        m->nets = nets;
        m->gates = gates;
        m->op.assign(op, op + gates);
        m->out.assign(out, out + gates);
        m->first.assign(first, first + gates + 1);
        if (m->first[gates] < 0)
            return refuse("first[] ends below zero");
        m->fanin.assign(fanin, fanin + m->first[gates]);
        m->sources.assign(source_nets, source_nets + sources);
        m->observed.assign(observed_nets, observed_nets + observed);
        m->observed_kind.assign(observed_kind, observed_kind + observed);
        m->state_q.assign(state_q, state_q + pairs);
        m->state_next.assign(state_next, state_next + pairs);
        return build(*m) ? 0 : -1;
    });
    if (status != 0) {
        delete m;
        return nullptr;
    }
    return m;
}

// a stuck-at fault of an unrolled model holds its net in every frame
int fsim_copies(void* model, int copies, int stride)
{
    Model& m = *static_cast<Model*>(model);
    return guarded([&] {
        if (copies < 1 || stride < 0 || (copies > 1 && (stride < 1 || static_cast<long>(copies) * stride > m.nets)))
            return refuse("bad copies or stride");
        m.copies = copies;
        m.stride = stride;
        return 0;
    });
}

void fsim_destroy(void* model)
{
    delete static_cast<Model*>(model);
}

int fsim_levels(void* model)
{
    return static_cast<Model*>(model)->levels;
}

int fsim_input_positions(void* model, std::int32_t* positions)
{
    const Model& m = *static_cast<Model*>(model);
    if (positions)
        std::copy(m.input_positions.begin(), m.input_positions.end(), positions);
    return static_cast<int>(m.input_positions.size());
}

int fsim_good(void* model, int words, const Word* values0, const Word* values1, Word* planes0,
              Word* planes1, int threads)
{
    const Model& m = *static_cast<Model*>(model);
    return guarded([&] {
        parallel(words, threads, 1, [&](int, int begin, int end) {
            std::vector<Pair> good(m.nets);
            for (int w = begin; w < end; ++w) {
                simulate_good(m, values0, values1, words, w, good.data());
                for (int net = 0; net < m.nets; ++net) {
                    planes0[static_cast<std::size_t>(net) * words + w] = good[net].v0;
                    planes1[static_cast<std::size_t>(net) * words + w] = good[net].v1;
                }
            }
        });
        return 0;
    });
}

int fsim_detect(void* model, int words, const Word* values0, const Word* values1, const Word* strobe,
                int faults, const std::int32_t* fault_nets, const std::uint8_t* fault_values,
                Word* detected, int threads)
{
    const Model& m = *static_cast<Model*>(model);
    return guarded([&] {
        for (int f = 0; f < faults; ++f)
            if (fault_nets[f] < 0 || fault_nets[f] >= (m.copies > 1 ? m.stride : m.nets) || fault_values[f] > 1)
                return refuse(at("bad fault at index", f));

        std::vector<Pair> good(static_cast<std::size_t>(m.nets) * words);
        parallel(words, threads, 1, [&](int, int begin, int end) {
            for (int w = begin; w < end; ++w)
                simulate_good(m, values0, values1, words, w, &good[static_cast<std::size_t>(w) * m.nets]);
        });

        std::vector<std::unique_ptr<Scratch>> scratch(std::max(1, threads));
        parallel(faults, threads, 64, [&](int thread, int begin, int end) {
            if (!scratch[thread])
                scratch[thread].reset(new Scratch(m));
            Scratch& s = *scratch[thread];
            for (int f = begin; f < end; ++f)
                for (int w = 0; w < words; ++w)
                    detected[static_cast<std::size_t>(f) * words + w] =
                        propagate(m, &good[static_cast<std::size_t>(w) * m.nets], s, fault_nets[f],
                                  fault_values[f], strobe[w], false);
        });
        return 0;
    });
}

int fsim_differences(void* model, const Word* values0, const Word* values1, int strobe, int fault_net,
                     int fault_value, int bit, std::int32_t* indices)
{
    const Model& m = *static_cast<Model*>(model);
    return guarded([&] {
        if (fault_net < 0 || fault_net >= (m.copies > 1 ? m.stride : m.nets) || fault_value < 0 || fault_value > 1 || bit < 0 || bit > 63)
            return refuse("bad fault or pattern bit");
        std::vector<Pair> good(m.nets);
        simulate_good(m, values0, values1, 1, 0, good.data());
        Scratch s(m);
        Word mask = Word(1) << bit;
        propagate(m, good.data(), s, fault_net, fault_value, strobe ? mask : 0, true);
        int count = 0;
        for (std::size_t k = 0; k < m.observed.size(); ++k) {
            int net = m.observed[k];
            if (s.net_mark[net] != s.stamp || (m.observed_kind[k] == 1 && !strobe))
                continue;
            const Pair& g = good[net];
            const Pair& f = s.faulty[net];
            if (((g.v0 & f.v1) | (g.v1 & f.v0)) & mask)
                indices[count++] = static_cast<std::int32_t>(k);
        }
        return count;
    });
}

int fsim_shift(void* model, int cycles, const std::uint8_t* inputs, const std::uint8_t* initial,
               int compared, const std::int32_t* compare, const std::uint8_t* expected, int faults,
               const std::int32_t* fault_nets, const std::uint8_t* fault_values, std::int32_t* fail_cycle,
               int threads)
{
    const Model& m = *static_cast<Model*>(model);
    return guarded([&] {
        for (int k = 0; k < compared; ++k)
            if (compare[k] < 0 || compare[k] >= static_cast<int>(m.observed.size()))
                return refuse(at("compared index out of range at", k));
        for (int f = 0; f < faults; ++f)
            if (fault_nets[f] < -1 || fault_nets[f] >= m.nets || fault_values[f] > 1)
                return refuse(at("bad fault at index", f));

        int columns = static_cast<int>(m.input_positions.size());
        Program p = plan_shift(m, cycles, inputs, initial, compared, compare);
        Trace good = simulate_trace(p, cycles, inputs, columns);

        // fault-free machine and faults outside the cone
        int free_fail = -1;
        for (int t = 0; t < cycles && free_fail < 0; ++t)
            for (int k = 0; k < compared; ++k) {
                std::uint8_t e = expected[static_cast<std::size_t>(t) * compared + k];
                Pair v = good.at(t, p.compare_net[k]);
                if (e <= 1 && ((e == 0 ? v.v1 : v.v0) & 1))
                    free_fail = t;
            }

        std::vector<std::int32_t> order, site;
        std::vector<std::uint8_t> value;
        for (int f = 0; f < faults; ++f) {
            int net = fault_nets[f];
            if (net < 0 || p.local[net] < 0) {
                fail_cycle[f] = free_fail;
                continue;
            }
            order.push_back(f);
            site.push_back(p.local[net]);
            value.push_back(fault_values[f]);
        }
        // neighbouring sites in one group
        std::vector<std::int32_t> rank(order.size());
        for (std::size_t i = 0; i < rank.size(); ++i)
            rank[i] = static_cast<std::int32_t>(i);
        std::stable_sort(rank.begin(), rank.end(), [&](int a, int b) { return site[a] < site[b]; });
        std::vector<std::int32_t> sorted_order, sorted_site;
        std::vector<std::uint8_t> sorted_value;
        for (int i : rank) {
            sorted_order.push_back(order[i]);
            sorted_site.push_back(site[i]);
            sorted_value.push_back(value[i]);
        }
        shift_faults(p, good, cycles, expected, sorted_order, sorted_site, sorted_value, fail_cycle, threads);
        return 0;
    });
}

int fsim_shift_trace(void* model, int cycles, const std::uint8_t* inputs, const std::uint8_t* initial,
                     int compared, const std::int32_t* compare, int fault_net, int fault_value,
                     std::uint8_t* trace)
{
    const Model& m = *static_cast<Model*>(model);
    return guarded([&] {
        for (int k = 0; k < compared; ++k)
            if (compare[k] < 0 || compare[k] >= static_cast<int>(m.observed.size()))
                return refuse(at("compared index out of range at", k));
        if (fault_net < -1 || fault_net >= m.nets || fault_value < 0 || fault_value > 1)
            return refuse("bad fault");

        int columns = static_cast<int>(m.input_positions.size());
        Program p = plan_shift(m, cycles, inputs, initial, compared, compare);
        Trace good = simulate_trace(p, cycles, inputs, columns);
        std::int32_t site = fault_net < 0 || p.local[fault_net] < 0 ? -1 : p.local[fault_net];
        std::uint8_t value = static_cast<std::uint8_t>(fault_value);
        std::int32_t result = -1;
        Machines mc(p);
        run_machines(p, good, mc, cycles, nullptr, 1, &site, &value, &result, trace);
        return 0;
    });
}

} // extern "C"
