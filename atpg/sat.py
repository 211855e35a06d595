# ----------------------------------------------------------------------------
# sat.py - SAT encoding of a fault's cone, three-valued where X reaches it
# ----------------------------------------------------------------------------

import heapq

from pysat.solvers import Solver

from model import AND, BUF, CONSTX, INPUT, MUX, NAND, NOR, NOT, OR, XNOR, XOR

UNKNOWN = 2
TRUE = 1
FALSE = -1


class Graph:
    """Python-side adjacency of the model for cone walks."""

    def __init__(self, model, simulator):
        self.types = model.types.tolist()
        starts = model.starts.tolist()
        fanin = model.fanin.tolist()
        self.fanin = [tuple(fanin[starts[node]:starts[node + 1]]) for node in range(model.count)]
        out_start = simulator.out_start.tolist()
        fanout = simulator.fanout.tolist()
        self.fanout = [tuple(fanout[out_start[node]:out_start[node + 1]]) for node in range(model.count)]
        self.flags = model.flags.tolist()
        self.count = model.count


class Context:
    """What the encoder needs of one mode: constant values, X reach, sources and observed nodes."""

    def __init__(self, graph, static, sources, observed):
        self.graph = graph
        self.static = static.tolist() if hasattr(static, "tolist") else list(static)
        self.sources = sources
        self.observed = observed.tolist() if hasattr(observed, "tolist") else list(observed)
        maybe = [False] * graph.count
        types = graph.types
        for node in range(graph.count):
            if self.static[node] != UNKNOWN:
                continue
            kind = types[node]
            if kind == INPUT:
                maybe[node] = node not in sources
            elif kind == CONSTX:
                maybe[node] = True
            else:
                maybe[node] = any(maybe[item] for item in graph.fanin[node])
        self.maybe = maybe


class Encoder:
    def __init__(self):
        self.clauses = [[TRUE]]
        self.top = 1

    def new(self):
        self.top += 1
        return self.top

    def land(self, items):
        result = []
        for item in items:
            if item == FALSE:
                return FALSE
            if item == TRUE or item in result:
                continue
            if -item in result:
                return FALSE
            result.append(item)
        if not result:
            return TRUE
        if len(result) == 1:
            return result[0]
        out = self.new()
        clauses = self.clauses
        for item in result:
            clauses.append([-out, item])
        clauses.append([out] + [-item for item in result])
        return out

    def lor(self, items):
        return -self.land([-item for item in items])

    def lxor(self, first, second):
        if first in (TRUE, FALSE):
            return second if first == FALSE else -second
        if second in (TRUE, FALSE):
            return first if second == FALSE else -first
        if first == second:
            return FALSE
        if first == -second:
            return TRUE
        out = self.new()
        self.clauses += [[-out, first, second], [-out, -first, -second], [out, -first, second], [out, first, -second]]
        return out

    def lmux(self, select, low, high):
        if select == TRUE:
            return high
        if select == FALSE:
            return low
        if low == high:
            return low
        out = self.new()
        self.clauses += [[-select, -high, out], [-select, high, -out], [select, -low, out], [select, low, -out],
                         [-low, -high, out], [low, high, -out]]
        return out

    def gate(self, kind, pairs, dual):
        """Value pair (is one, is zero) of a gate over input pairs."""
        if kind == BUF:
            return pairs[0]
        if kind == NOT:
            return (pairs[0][1], pairs[0][0])
        if not dual:
            ones = [pair[0] for pair in pairs]
            if kind in (AND, NAND):
                out = self.land(ones)
            elif kind in (OR, NOR):
                out = self.lor(ones)
            elif kind in (XOR, XNOR):
                out = ones[0]
                for item in ones[1:]:
                    out = self.lxor(out, item)
            elif kind == MUX:
                out = self.lmux(ones[0], ones[1], ones[2])
            else:
                raise ValueError(f"gate type {kind}")
            if kind in (NAND, NOR, XNOR):
                out = -out
            return (out, -out)
        if kind in (AND, NAND):
            one = self.land([pair[0] for pair in pairs])
            zero = self.lor([pair[1] for pair in pairs])
        elif kind in (OR, NOR):
            one = self.lor([pair[0] for pair in pairs])
            zero = self.land([pair[1] for pair in pairs])
        elif kind in (XOR, XNOR):
            one, zero = pairs[0]
            for second_one, second_zero in pairs[1:]:
                one, zero = (self.lor([self.land([one, second_zero]), self.land([zero, second_one])]),
                             self.lor([self.land([one, second_one]), self.land([zero, second_zero])]))
        elif kind == MUX:
            (s1, s0), (a1, a0), (b1, b0) = pairs
            one = self.lor([self.land([s0, a1]), self.land([s1, b1]), self.land([a1, b1])])
            zero = self.lor([self.land([s0, a0]), self.land([s1, b0]), self.land([a0, b0])])
        else:
            raise ValueError(f"gate type {kind}")
        if kind in (NAND, NOR, XNOR):
            one, zero = zero, one
        return (one, zero)


class Problem:
    """One fault's cone as CNF; sources maps source variables back to nodes."""

    __slots__ = ("clauses", "source_vars", "observed", "cone_size", "region_size")


def constant_pair(value):
    if value == 1:
        return (TRUE, FALSE)
    if value == 0:
        return (FALSE, TRUE)
    return (FALSE, FALSE)


def fanout_cone(context, site, value):
    """Nodes that the fault can change, in order, with side inputs held at constants blocking."""
    graph = context.graph
    static = context.static
    types = graph.types
    fanin = graph.fanin
    changed = {site}
    order = [site]
    heap = list(graph.fanout[site])
    heapq.heapify(heap)
    seen = set(heap)
    while heap:
        node = heapq.heappop(heap)
        inputs = fanin[node]
        kind = types[node]
        live = True
        if kind in (AND, NAND, OR, NOR):
            control = 0 if kind in (AND, NAND) else 1
            for item in inputs:
                if item not in changed and static[item] == control:
                    live = False
                    break
        elif kind == MUX:
            select, low, high = inputs
            if select not in changed and static[select] != UNKNOWN:
                live = (high if static[select] == 1 else low) in changed
        if not live:
            continue
        changed.add(node)
        order.append(node)
        for user in graph.fanout[node]:
            if user not in seen:
                seen.add(user)
                heapq.heappush(heap, user)
    return order, changed


def encode(context, site, stuck, clock=False, limit=None):
    """CNF of a fault at `site`; None when no observed node can see it."""
    graph = context.graph
    static = context.static
    value = 0 if clock else stuck
    if static[site] == value:
        return "inactive"
    order, changed = fanout_cone(context, site, value)
    observed = [node for node in order if context.observed[node]]
    if not observed:
        return None

    # Good values over the fan-in of the cone
    region = set()
    stack = list(order)
    fanin = graph.fanin
    while stack:
        node = stack.pop()
        if node in region:
            continue
        region.add(node)
        if static[node] != UNKNOWN and node not in changed:
            continue
        stack.extend(item for item in fanin[node] if item not in region)
        if limit is not None and len(region) > limit:
            return "large"
    encoder = Encoder()
    good = {}
    maybe = context.maybe
    types = graph.types
    sources = context.sources
    source_vars = {}
    for node in sorted(region):
        if static[node] != UNKNOWN:
            good[node] = constant_pair(static[node])
            continue
        kind = types[node]
        if kind == INPUT or kind == CONSTX:
            if node in sources:
                var = encoder.new()
                source_vars[node] = var
                good[node] = (var, -var)
            else:
                good[node] = (FALSE, FALSE)
            continue
        good[node] = encoder.gate(kind, [good[item] for item in fanin[node]], maybe[node])

    # Faulty values over the cone
    faulty = {site: constant_pair(value)}
    faulty_maybe = {site: False}
    for node in order[1:]:
        inputs = fanin[node]
        dual = any(faulty_maybe[item] if item in changed else maybe[item] for item in inputs)
        faulty_maybe[node] = dual
        pairs = [faulty[item] if item in changed else good[item] for item in inputs]
        faulty[node] = encoder.gate(types[node], pairs, dual or any(maybe[item] for item in inputs))

    # Activation and detection at some observed node
    clauses = encoder.clauses
    one, zero = good[site]
    clauses.append([one] if value == 0 else [zero])
    differences = []
    for node in observed:
        good_one, good_zero = good[node]
        faulty_one, faulty_zero = faulty[node]
        differences.append(encoder.lor([encoder.land([good_one, faulty_zero]), encoder.land([good_zero, faulty_one])]))
    clauses.append([item for item in differences if item != FALSE] or [FALSE])
    problem = Problem()
    problem.clauses = clauses
    problem.source_vars = source_vars
    problem.observed = observed
    problem.cone_size = len(order)
    problem.region_size = len(region)
    return problem


class Attempts:
    """One solver over a fault's cone, asked under the assignments of several open patterns."""

    def __init__(self, problem, budget, solver_name="g4"):
        self.problem = problem
        self.budget = budget
        self.solver = Solver(name=solver_name, bootstrap_with=problem.clauses)

    def close(self):
        self.solver.delete()

    def ask(self, assumptions):
        """(True, source values), (False, has_core) or (None, None) when the budget runs out."""
        literals = []
        variables = self.problem.source_vars
        for node, var in variables.items():
            value = assumptions.get(node)
            if value is not None:
                literals.append(var if value else -var)
        self.solver.conf_budget(self.budget)
        result = self.solver.solve_limited(assumptions=literals)
        if result is None:
            return None, None
        if not result:
            core = self.solver.get_core() if literals else None
            return False, bool(core)
        truth = set(item for item in self.solver.get_model() if item > 0)
        return True, {node: 1 if var in truth else 0 for node, var in variables.items()}


def solve(problem, assumptions, budget, solver_name="g4"):
    """True with the source values, False, or None when the budget ran out."""
    attempts = Attempts(problem, budget, solver_name)
    try:
        result, values = attempts.ask(assumptions)
    finally:
        attempts.close()
    if result is None:
        return None, None, False
    if not result:
        return False, None, values
    return True, values, False
