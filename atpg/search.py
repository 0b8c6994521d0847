import gc
import multiprocessing

from atpg.sat import Instance

PRIMARY_BUDGET = 10000
CLASSIFY_BUDGET = 20000
EXTEND_BUDGET = 1000

CAUSES = ("unknown", "held", "clocks", "scan_en", "reset")

shared = {}


def start_pool(circuit, threads):
    shared["circuit"] = circuit

    # the circuit's millions of small objects stay put, so the collector need not walk them
    gc.freeze()
    if threads <= 1:
        return None
    return multiprocessing.get_context("fork").Pool(threads)


def run_tasks(pool, function, tasks):
    if pool is None:
        return [function(task) for task in tasks]
    return pool.map(function, tasks, chunksize=1)


def classify(site, forced):
    circuit = shared["circuit"]
    status = Instance(circuit, site, forced, "free").solve(CLASSIFY_BUDGET)
    if status is False:
        return "UD", "redundant", "redundant"
    if status is None:
        return "AU", "protocol", "undecided"
    for cause in CAUSES:
        instance = Instance(circuit, site, forced, cause)
        if instance.solve(CLASSIFY_BUDGET):
            if cause == "unknown":
                if Instance(circuit, site, forced, "macro").solve(CLASSIFY_BUDGET):
                    return "AU", "macro", "sram data"
                return "AU", "protocol", "bidirectional"
            return "AU", "protocol", cause
    return "AU", "protocol", "combined"


def primary(task):
    circuit = shared["circuit"]
    results = []
    for number, site, forced in task:
        instance = Instance(circuit, site, forced)
        status = instance.solve(PRIMARY_BUDGET)
        if status:
            results.append((number, "cube", instance.justify()))
        elif status is None:
            results.append((number, "aborted", None))
        else:
            results.append((number, "untestable", classify(site, forced)))
    return results


def extend(task, mode="protocol"):
    circuit = shared["circuit"]
    care, candidates, limit = task
    care = dict(care)
    added = []
    for number, site, forced in candidates:
        if len(care) >= limit:
            break
        instance = Instance(circuit, site, forced, mode)
        assumptions = instance.assumptions(care)
        status = instance.solve(EXTEND_BUDGET, assumptions)
        if status:
            care.update(instance.justify())
            added.append(number)
    return care, added


def place(task):
    circuit = shared["circuit"]
    (number, site, forced), hosts = task
    instance = Instance(circuit, site, forced)
    for host, care in hosts:
        if instance.solve(EXTEND_BUDGET, instance.assumptions(care)):
            return host, instance.justify()
    return None, None


def recoverable(task):
    circuit = shared["circuit"]
    mode, faults = task
    return [bool(Instance(circuit, site, forced, mode).solve(CLASSIFY_BUDGET)) for _, site, forced in faults]


def readback(task):
    circuit = shared["circuit"]
    results = []
    for number, site, forced in task:
        instance = Instance(circuit, site, forced, "readback")
        status = instance.solve(PRIMARY_BUDGET)
        if status:
            results.append((number, "cube", instance.justify()))
        else:
            results.append((number, "aborted" if status is None else "untestable", None))
    return results


def readback_extend(task):
    return extend(task, "readback")
