// Runs one case file against the image and prints PASS or FAIL with the reasons
#include <chrono>
#include <cstdio>
#include <cstring>
#include <string>

#include "bench.h"
#include "cases.h"

int main(int argc, char **argv) {
    std::string case_path;
    std::string coverage_path;
    std::string trace_path;
    for (int i = 1; i < argc; i++) {
        if (!strcmp(argv[i], "--coverage") && i + 1 < argc) coverage_path = argv[++i];
        else if (!strcmp(argv[i], "--trace") && i + 1 < argc) trace_path = argv[++i];
        else if (argv[i][0] != '+' && argv[i][0] != '-') case_path = argv[i];
    }
    if (case_path.empty()) {
        fprintf(stderr, "usage: %s [--coverage file] case-file\n", argv[0]);
        return 2;
    }

    auto start = std::chrono::steady_clock::now();
    TopBench bench(argc, argv);
    CaseRunner runner(bench);
    if (!trace_path.empty()) bench.sim.trace(trace_path);

    bool good = false;
    try {
        bench.power_on();
        good = bench.wait_ready(200 * microseconds);
        if (good) good = runner.run_file(case_path);
        // Whatever a case leaves in flight must still come out right
        if (good) good = bench.drain(bench.sim.now + 300 * microseconds);
        good = good && bench.passed();
    } catch (const SimulationStopped &stop) {
        char text[96];
        snprintf(text, sizeof text, "%.1f ns: the image stopped the simulation ($stop, $error or $finish)",
                 stop.when / 1e3);
        bench.errors.push_back(text);
        good = false;
    }

    double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
    printf("%llu evaluations\n", (unsigned long long)bench.sim.evaluations);
    printf("%s %s: %.1f us simulated in %.1f s, %llu core cycles, %llu lookups, %llu frames, %llu units\n",
           good ? "PASS" : "FAIL", case_path.c_str(), bench.sim.now / 1e6, wall,
           (unsigned long long)bench.core_cycles, (unsigned long long)bench.lookups,
           (unsigned long long)bench.descriptors,
           (unsigned long long)(bench.links[0]->units_delivered + bench.links[1]->units_delivered));
    for (auto &link : bench.links)
        printf("  link %u: %llu words seen, %llu units delivered, %llu resends seen, %llu NAKs sent, %llu trainings\n",
               link->link, (unsigned long long)link->words_total, (unsigned long long)link->units_delivered,
               (unsigned long long)link->units_old, (unsigned long long)link->naks_sent,
               (unsigned long long)link->trainings);
    for (const std::string &note : runner.notes) printf("  note: %s\n", note.c_str());
    if (!good) bench.report(stdout);
    if (!coverage_path.empty()) bench.sim.write_coverage(coverage_path);
    return good ? 0 : 1;
}
