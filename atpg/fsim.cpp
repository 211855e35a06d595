// ----------------------------------------------------------------------------
// fsim.cpp - three-valued parallel-pattern and sequential fault simulator
// ----------------------------------------------------------------------------

#include <algorithm>
#include <atomic>
#include <cstdint>
#include <cstring>
#include <queue>
#include <thread>
#include <vector>

using u64 = uint64_t;

enum { INPUT, CONST0, CONST1, CONSTX, BUF, NOT, AND, NAND, OR, NOR, XOR, XNOR, MUX };
enum { CLOCK = 1 };

static const u64 ALL = ~0ULL;

struct Network {
    int count;
    std::vector<uint8_t> type;
    std::vector<uint8_t> flags;
    std::vector<int32_t> start;
    std::vector<int32_t> fanin;
    std::vector<int32_t> out_start;
    std::vector<int32_t> fanout;
};

// ============================================================================
// Gate evaluation
// ============================================================================

template <class Value>
static inline void evaluate(const Network& net, int node, Value value, u64& one, u64& zero) {
    const int32_t* in = net.fanin.data() + net.start[node];
    int count = net.start[node + 1] - net.start[node];
    u64 a1, a0, b1, b0;
    switch (net.type[node]) {
    case CONST0: one = 0; zero = ALL; return;
    case CONST1: one = ALL; zero = 0; return;
    case CONSTX: one = 0; zero = 0; return;
    case BUF: value(in[0], one, zero); return;
    case NOT: value(in[0], zero, one); return;
    case AND:
    case NAND:
        one = ALL; zero = 0;
        for (int i = 0; i < count; ++i) { value(in[i], a1, a0); one &= a1; zero |= a0; }
        if (net.type[node] == NAND) std::swap(one, zero);
        return;
    case OR:
    case NOR:
        one = 0; zero = ALL;
        for (int i = 0; i < count; ++i) { value(in[i], a1, a0); one |= a1; zero &= a0; }
        if (net.type[node] == NOR) std::swap(one, zero);
        return;
    case XOR:
    case XNOR:
        value(in[0], one, zero);
        for (int i = 1; i < count; ++i) {
            value(in[i], b1, b0);
            a1 = (one & b0) | (zero & b1);
            a0 = (one & b1) | (zero & b0);
            one = a1; zero = a0;
        }
        if (net.type[node] == XNOR) std::swap(one, zero);
        return;
    case MUX: {
        u64 s1, s0;
        value(in[0], s1, s0);
        value(in[1], a1, a0);
        value(in[2], b1, b0);
        one = (s0 & a1) | (s1 & b1) | (a1 & b1);
        zero = (s0 & a0) | (s1 & b0) | (a0 & b0);
        return;
    }
    default: return;
    }
}

extern "C" {

void* fs_create(int count, const uint8_t* type, const int32_t* start, const int32_t* fanin, const uint8_t* flags) {
    Network* net = new Network;
    net->count = count;
    net->type.assign(type, type + count);
    net->flags.assign(flags, flags + count);
    net->start.assign(start, start + count + 1);
    net->fanin.assign(fanin, fanin + start[count]);
    std::vector<int32_t> degree(count + 1, 0);
    for (int node = 0; node < count; ++node)
        for (int k = start[node]; k < start[node + 1]; ++k) degree[fanin[k] + 1]++;
    net->out_start.assign(count + 1, 0);
    for (int node = 0; node < count; ++node) net->out_start[node + 1] = net->out_start[node] + degree[node + 1];
    net->fanout.assign(net->out_start[count], 0);
    std::vector<int32_t> fill(net->out_start.begin(), net->out_start.end() - 1);
    for (int node = 0; node < count; ++node)
        for (int k = start[node]; k < start[node + 1]; ++k) net->fanout[fill[fanin[k]]++] = node;
    return net;
}

void fs_free(void* handle) { delete static_cast<Network*>(handle); }

void fs_fanout(void* handle, int32_t* out_start, int32_t* fanout) {
    Network* net = static_cast<Network*>(handle);
    std::memcpy(out_start, net->out_start.data(), sizeof(int32_t) * (net->count + 1));
    std::memcpy(fanout, net->fanout.data(), sizeof(int32_t) * net->fanout.size());
}

// ============================================================================
// Good simulation: every node that is not an input, in order
// ============================================================================

void fs_good(void* handle, u64* one, u64* zero) {
    Network& net = *static_cast<Network*>(handle);
    auto value = [&](int node, u64& a1, u64& a0) { a1 = one[node]; a0 = zero[node]; };
    for (int node = 0; node < net.count; ++node) {
        if (net.type[node] == INPUT) continue;
        evaluate(net, node, value, one[node], zero[node]);
    }
}

// ============================================================================
// Parallel-pattern single-fault propagation
// ============================================================================

struct Worker {
    std::vector<u64> one, zero;
    std::vector<uint32_t> stamp, queued;
    uint32_t current = 0;
    std::priority_queue<int32_t, std::vector<int32_t>, std::greater<int32_t>> heap;
};

void fs_faults(void* handle, const u64* good_one, const u64* good_zero, int fault_count, const int32_t* fault_node,
               const uint8_t* fault_value, const uint8_t* observed, u64 lanes, int any_change, int threads,
               u64* detected, u64* possible) {
    const Network& net = *static_cast<Network*>(handle);
    std::atomic<int> next(0);
    auto run = [&]() {
        Worker work;
        work.one.assign(net.count, 0);
        work.zero.assign(net.count, 0);
        work.stamp.assign(net.count, 0);
        work.queued.assign(net.count, 0);
        auto value = [&](int node, u64& a1, u64& a0) {
            if (work.stamp[node] == work.current) { a1 = work.one[node]; a0 = work.zero[node]; }
            else { a1 = good_one[node]; a0 = good_zero[node]; }
        };
        while (true) {
            int index = next.fetch_add(16);
            if (index >= fault_count) break;
            int stop = std::min(fault_count, index + 16);
            for (int fault = index; fault < stop; ++fault) {
                work.current++;
                int site = fault_node[fault];
                bool stuck = fault_value[fault] && !(net.flags[site] & CLOCK);
                u64 f1 = stuck ? ALL : 0, f0 = stuck ? 0 : ALL;
                u64 found = 0, maybe = 0;
                if (f1 != good_one[site] || f0 != good_zero[site]) {
                    work.stamp[site] = work.current;
                    work.one[site] = f1;
                    work.zero[site] = f0;
                    if (observed[site]) {
                        found |= any_change ? (f1 ^ good_one[site]) | (f0 ^ good_zero[site])
                                            : (good_one[site] & f0) | (good_zero[site] & f1);
                        maybe |= (good_one[site] | good_zero[site]) & ~(f1 | f0);
                    }
                    for (int k = net.out_start[site]; k < net.out_start[site + 1]; ++k) {
                        int user = net.fanout[k];
                        if (work.queued[user] != work.current) { work.queued[user] = work.current; work.heap.push(user); }
                    }
                    while (!work.heap.empty()) {
                        int node = work.heap.top();
                        work.heap.pop();
                        u64 n1, n0;
                        evaluate(net, node, value, n1, n0);
                        if (n1 == good_one[node] && n0 == good_zero[node]) continue;
                        work.stamp[node] = work.current;
                        work.one[node] = n1;
                        work.zero[node] = n0;
                        if (observed[node]) {
                            found |= any_change ? (n1 ^ good_one[node]) | (n0 ^ good_zero[node])
                                                : (good_one[node] & n0) | (good_zero[node] & n1);
                            maybe |= (good_one[node] | good_zero[node]) & ~(n1 | n0);
                        }
                        for (int k = net.out_start[node]; k < net.out_start[node + 1]; ++k) {
                            int user = net.fanout[k];
                            if (work.queued[user] != work.current) { work.queued[user] = work.current; work.heap.push(user); }
                        }
                    }
                }
                detected[fault] = found & lanes;
                possible[fault] = maybe & lanes & ~found;
            }
        }
    };
    std::vector<std::thread> pool;
    for (int t = 1; t < threads; ++t) pool.emplace_back(run);
    run();
    for (auto& thread : pool) thread.join();
}

// ============================================================================
// Sequential simulation: up to 63 faulty machines and the good one in lane 63
// ============================================================================

static inline void level(uint8_t symbol, u64& one, u64& zero) {
    one = symbol == 1 ? ALL : 0;
    zero = symbol == 0 ? ALL : 0;
}

// Shift cycles hold every port at `held` except the scan ports, which take a value per cycle; a cycle
// with capture_row >= 0 is a capture cycle with its own port row and output compares, evaluated in full.
void fs_sequence(void* handle, int fault_count, const int32_t* fault_node, const uint8_t* fault_value,
                 int flop_count, const int32_t* q, const int32_t* captured, const uint8_t* initial,
                 const int32_t* clock_pin, const uint8_t* frozen_value,
                 int port_count, const int32_t* ports, const uint8_t* held,
                 int scan_count, const int32_t* scan_ports, int cycles, const uint8_t* scan_values,
                 const int32_t* capture_row, const uint8_t* capture_values,
                 int observe_count, const int32_t* observe, const uint8_t* compare,
                 int capture_observe_count, const int32_t* capture_observe, const uint8_t* capture_compare,
                 int threads, int32_t* first_cycle, uint8_t* possible, uint8_t* good_out, uint8_t* good_capture) {
    const Network& net = *static_cast<Network*>(handle);
    const int GOOD = 63;
    const u64 GOOD_BIT = 1ULL << GOOD;
    int batches = fault_count == 0 ? 1 : (fault_count + GOOD - 1) / GOOD;

    // Ports held at one value through every shift cycle
    std::vector<uint8_t> steady(held, held + port_count);
    for (int k = 0; k < scan_count; ++k) steady[scan_ports[k]] = 2;
    std::vector<int32_t> flop_of(net.count, -1);
    for (int f = 0; f < flop_count; ++f) flop_of[q[f]] = f;
    std::vector<uint8_t> observed_any(net.count, 0);
    for (int o = 0; o < observe_count; ++o)
        for (int c = 0; c < cycles; ++c)
            if (capture_row[c] < 0 && compare[(size_t)c * observe_count + o]) { observed_any[observe[o]] = 1; break; }

    std::atomic<int> next(0);
    auto run = [&]() {
        std::vector<u64> one(net.count), zero(net.count);
        std::vector<u64> force1(net.count, 0), force0(net.count, 0);
        std::vector<uint8_t> forced(net.count, 0), needed(net.count, 0);
        std::vector<u64> state1(flop_count), state0(flop_count), next1(flop_count), next0(flop_count);
        std::vector<int32_t> order, stack;
        auto value = [&](int node, u64& a1, u64& a0) { a1 = one[node]; a0 = zero[node]; };
        auto apply = [&](int node) {
            if (forced[node]) {
                u64 mask = force1[node] | force0[node];
                one[node] = (one[node] & ~mask) | force1[node];
                zero[node] = (zero[node] & ~mask) | force0[node];
            }
        };
        while (true) {
            int batch = next.fetch_add(1);
            if (batch >= batches) break;
            int first = batch * GOOD;
            int count = std::min(GOOD, fault_count - first);
            if (count < 0) count = 0;
            u64 lanes = count >= 64 ? ALL : ((1ULL << count) - 1);
            std::vector<int32_t> touched;
            for (int i = 0; i < count; ++i) {
                int site = fault_node[first + i];
                bool stuck = fault_value[first + i] && !(net.flags[site] & CLOCK);
                if (!forced[site]) touched.push_back(site);
                forced[site] = 1;
                (stuck ? force1[site] : force0[site]) |= 1ULL << i;
            }

            // Values that no shift cycle changes, with every flop unknown
            for (int node = 0; node < net.count; ++node) { one[node] = 0; zero[node] = 0; }
            for (int p = 0; p < port_count; ++p) { level(steady[p], one[ports[p]], zero[ports[p]]); }
            for (int node = 0; node < net.count; ++node) {
                if (net.type[node] != INPUT) evaluate(net, node, value, one[node], zero[node]);
                apply(node);
            }
            std::vector<uint8_t> fixed(net.count);
            for (int node = 0; node < net.count; ++node) fixed[node] = (one[node] | zero[node]) == ALL;
            std::vector<u64> steady1(one), steady0(zero);

            // Nodes that an observed output needs in a shift cycle
            std::fill(needed.begin(), needed.end(), 0);
            stack.clear();
            for (int node = 0; node < net.count; ++node) if (observed_any[node]) stack.push_back(node);
            while (!stack.empty()) {
                int node = stack.back();
                stack.pop_back();
                if (needed[node]) continue;
                needed[node] = 1;
                if (fixed[node]) continue;
                if (net.type[node] == INPUT) {
                    if (flop_of[node] >= 0) stack.push_back(captured[flop_of[node]]);
                    continue;
                }
                const int32_t* in = net.fanin.data() + net.start[node];
                int n = net.start[node + 1] - net.start[node];
                if (net.type[node] == MUX && fixed[in[0]] && (one[in[0]] == ALL || zero[in[0]] == ALL)) {
                    stack.push_back(in[0]);
                    stack.push_back(one[in[0]] == ALL ? in[2] : in[1]);
                    continue;
                }
                for (int k = 0; k < n; ++k) stack.push_back(in[k]);
            }
            order.clear();
            for (int node = 0; node < net.count; ++node)
                if (needed[node] && !fixed[node] && net.type[node] != INPUT) order.push_back(node);
            std::vector<int32_t> live_flops;
            for (int f = 0; f < flop_count; ++f) if (needed[captured[f]] || needed[q[f]]) live_flops.push_back(f);

            // Nodes that pass one input through unchanged in every lane are read from that input
            std::vector<int32_t> ref(net.count, -1);
            auto resolve = [&](int node) { return ref[node] >= 0 ? ref[node] : node; };
            std::vector<int32_t> evaluated;
            for (int node : order) {
                const int32_t* in = net.fanin.data() + net.start[node];
                int n = net.start[node + 1] - net.start[node];
                int through = -1;
                if (!forced[node]) {
                    switch (net.type[node]) {
                    case BUF: through = in[0]; break;
                    case MUX:
                        if (fixed[in[0]] && one[in[0]] == ALL) through = in[2];
                        else if (fixed[in[0]] && zero[in[0]] == ALL) through = in[1];
                        break;
                    case AND:
                    case OR: {
                        u64 pass_value = 0;
                        int open = -1, others = 0;
                        for (int k = 0; k < n; ++k) {
                            pass_value = net.type[node] == AND ? one[in[k]] : zero[in[k]];
                            if (fixed[in[k]] && pass_value == ALL) continue;
                            open = in[k];
                            others++;
                        }
                        if (others == 1) through = open;
                        break;
                    }
                    default: break;
                    }
                }
                if (through >= 0) ref[node] = resolve(through);
                else evaluated.push_back(node);
            }

            // Dense copy of the evaluated nodes, so that shift cycles stay in cache
            std::vector<int32_t> local_of(net.count, -1), global;
            auto add = [&](int node) {
                node = resolve(node);
                if (local_of[node] < 0) { local_of[node] = (int32_t)global.size(); global.push_back(node); }
                return local_of[node];
            };
            for (int node : evaluated) {
                for (int k = net.start[node]; k < net.start[node + 1]; ++k) add(net.fanin[k]);
                add(node);
            }
            for (int p = 0; p < port_count; ++p) add(ports[p]);
            for (int f : live_flops) { add(q[f]); add(captured[f]); }
            for (int o = 0; o < observe_count; ++o) add(observe[o]);
            size_t size = global.size();
            std::vector<u64> l1(size), l0(size), lf1(size, 0), lf0(size, 0);
            std::vector<uint8_t> lforced(size, 0);
            for (size_t i = 0; i < size; ++i) {
                int node = global[i];
                l1[i] = steady1[node];
                l0[i] = steady0[node];
                if (forced[node]) { lforced[i] = 1; lf1[i] = force1[node]; lf0[i] = force0[node]; }
            }
            std::vector<uint8_t> ltype(evaluated.size());
            std::vector<int32_t> lout(evaluated.size()), lstart(evaluated.size() + 1, 0), lin;
            for (size_t i = 0; i < evaluated.size(); ++i) {
                int node = evaluated[i];
                ltype[i] = net.type[node];
                lout[i] = local_of[node];
                for (int k = net.start[node]; k < net.start[node + 1]; ++k) lin.push_back(local_of[resolve(net.fanin[k])]);
                lstart[i + 1] = (int32_t)lin.size();
            }
            std::vector<int32_t> lport(port_count), lq(flop_count, -1), lcap(flop_count, -1), lobs(observe_count);
            for (int p = 0; p < port_count; ++p) lport[p] = local_of[resolve(ports[p])];
            for (int f : live_flops) { lq[f] = local_of[resolve(q[f])]; lcap[f] = local_of[resolve(captured[f])]; }
            for (int o = 0; o < observe_count; ++o) lobs[o] = local_of[resolve(observe[o])];
            auto lapply = [&](int i) {
                if (lforced[i]) {
                    u64 mask = lf1[i] | lf0[i];
                    l1[i] = (l1[i] & ~mask) | lf1[i];
                    l0[i] = (l0[i] & ~mask) | lf0[i];
                }
            };
            auto lvalue = [&](int i, u64& a1, u64& a0) { a1 = l1[i]; a0 = l0[i]; };
            Network small;
            small.type = ltype;
            small.start = lstart;
            small.fanin = lin;

            // Cycles; a flop whose clock the fault stops starts at its frozen value in that lane
            for (int f = 0; f < flop_count; ++f) {
                level(initial[f], state1[f], state0[f]);
                u64 dead = steady0[clock_pin[f]] & lanes;
                if (dead && frozen_value[f] != 2) {
                    u64 f1, f0;
                    level(frozen_value[f], f1, f0);
                    state1[f] = (state1[f] & ~dead) | (f1 & dead);
                    state0[f] = (state0[f] & ~dead) | (f0 & dead);
                }
            }
            u64 found = 0, maybe = 0;
            std::vector<int32_t> lscan(scan_count);
            for (int k = 0; k < scan_count; ++k) lscan[k] = lport[scan_ports[k]];
            auto compare_at = [&](int c, int o, u64 o1, u64 o0, uint8_t* out) {
                u64 g1 = (o1 & GOOD_BIT) ? ALL : 0, g0 = (o0 & GOOD_BIT) ? ALL : 0;
                if (batch == 0) *out = g1 ? 1 : g0 ? 0 : 2;
                u64 hit = ((g1 & o0) | (g0 & o1)) & lanes & ~found;
                maybe |= (g1 | g0) & ~(o1 | o0) & lanes;
                if (hit) {
                    for (int i = 0; i < count; ++i)
                        if (hit >> i & 1) first_cycle[first + i] = c;
                    found |= hit;
                }
            };
            for (int c = 0; c < cycles; ++c) {
                int row = capture_row[c];
                bool all = row >= 0;
                if (all) {
                    const uint8_t* values = capture_values + (size_t)row * port_count;
                    for (int node = 0; node < net.count; ++node) { one[node] = 0; zero[node] = 0; }
                    for (int p = 0; p < port_count; ++p) {
                        level(values[p], one[ports[p]], zero[ports[p]]);
                        apply(ports[p]);
                    }
                    for (int f = 0; f < flop_count; ++f) {
                        one[q[f]] = state1[f];
                        zero[q[f]] = state0[f];
                        apply(q[f]);
                    }
                    for (int node = 0; node < net.count; ++node) {
                        if (net.type[node] != INPUT) evaluate(net, node, value, one[node], zero[node]);
                        apply(node);
                    }
                    for (int o = 0; o < capture_observe_count; ++o) {
                        if (!capture_compare[(size_t)row * capture_observe_count + o]) continue;
                        int node = capture_observe[o];
                        compare_at(c, o, one[node], zero[node], good_capture + (size_t)row * capture_observe_count + o);
                    }
                } else {
                    const uint8_t* values = scan_values + (size_t)c * scan_count;
                    for (int k = 0; k < scan_count; ++k) {
                        int i = lscan[k];
                        level(values[k], l1[i], l0[i]);
                        lapply(i);
                    }
                    for (int f : live_flops) {
                        int i = lq[f];
                        l1[i] = state1[f];
                        l0[i] = state0[f];
                        lapply(i);
                    }
                    for (size_t k = 0; k < evaluated.size(); ++k) {
                        int i = lout[k];
                        evaluate(small, (int)k, lvalue, l1[i], l0[i]);
                        lapply(i);
                    }
                    for (int o = 0; o < observe_count; ++o) {
                        if (!compare[(size_t)c * observe_count + o]) continue;
                        int i = lobs[o];
                        compare_at(c, o, l1[i], l0[i], good_out + (size_t)c * observe_count + o);
                    }
                }
                if (count > 0 && found == lanes && batch != 0) break;
                if (all) {
                    for (int f = 0; f < flop_count; ++f) { state1[f] = one[captured[f]]; state0[f] = zero[captured[f]]; }
                } else {
                    for (int f : live_flops) { next1[f] = l1[lcap[f]]; next0[f] = l0[lcap[f]]; }
                    for (int f : live_flops) { state1[f] = next1[f]; state0[f] = next0[f]; }
                }
            }
            for (int i = 0; i < count; ++i) possible[first + i] = (maybe >> i & 1) && !(found >> i & 1);
            for (int site : touched) { forced[site] = 0; force1[site] = 0; force0[site] = 0; }
        }
    };
    for (int i = 0; i < fault_count; ++i) first_cycle[i] = -1;
    std::vector<std::thread> pool;
    for (int t = 1; t < threads; ++t) pool.emplace_back(run);
    run();
    for (auto& thread : pool) thread.join();
}

}  // extern "C"
