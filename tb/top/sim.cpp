#include "sim.h"

#include <algorithm>
#include <cstdio>

Sim::Sim(int argc, char **argv) {
    context = new VerilatedContext;
    context->commandArgs(argc, argv);
    // $stop and $error end the run through the bench, which reports the case
    context->fatalOnError(false);
    top = new Vnvmeof_top{context};
    root = top->rootp;
    top->eval();
}

Sim::~Sim() {
    top->final();
#if VM_TRACE
    if (tracer) tracer->close();
#endif
    delete top;
    delete context;
}

void Sim::at(Time when, std::function<void()> action) {
    events.push(Event{std::max(when, now), order++, std::move(action)});
}

// Bench actions and Verilator's own delays share one time line. Every
// action due at a time runs before the evaluation at that time, and the
// observers see the settled result.
bool Sim::step(Time limit) {
    Time bench_next = events.empty() ? never : events.top().when;
    Time model_next = top->eventsPending() ? top->nextTimeSlot() : never;
    Time next = std::min(bench_next, model_next);
    if (next > limit) {
        now = limit;
        context->time(now);
        return false;
    }

    now = next;
    context->time(now);
    while (!events.empty() && events.top().when == now) {
        std::function<void()> action = events.top().action;
        events.pop();
        action();
    }
    top->eval();
    evaluations++;
    if (context->gotFinish()) throw SimulationStopped{now};
#if VM_TRACE
    if (tracer) tracer->dump(now);
#endif
    for (auto &observer : observers) observer();
    return true;
}

bool Sim::run_until(Time limit, const std::function<bool()> &condition) {
    while (now < limit) {
        if (condition && condition()) return true;
        if (!step(limit)) break;
    }
    return condition ? condition() : false;
}

void Sim::write_coverage(const std::string &path) {
#if VM_COVERAGE
    context->coveragep()->write(path.c_str());
#else
    (void)path;
#endif
}

void Sim::trace(const std::string &path) {
#if VM_TRACE
    context->traceEverOn(true);
    tracer = new VerilatedVcdC;
    top->trace(tracer, 99);
    tracer->open(path.c_str());
#else
    (void)path;
    fprintf(stderr, "this build has no tracing, use make trace\n");
#endif
}
