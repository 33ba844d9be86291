// Windowed value dump of the testbench

#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>
#include <vector>

#include "Vimd_engine_tb.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

struct Window {
    std::string file;
    uint64_t start_ps;
    uint64_t end_ps;
};

// Read +dump=FILE,START_NS,END_NS plusargs
static std::vector<Window> read_windows(int argc, char **argv) {
    std::vector<Window> windows;
    for (int index = 1; index < argc; ++index) {
        std::string argument = argv[index];
        if (argument.rfind("+dump=", 0) != 0) continue;
        std::string value = argument.substr(6);
        size_t first = value.find(',');
        size_t second = value.find(',', first + 1);
        if (first == std::string::npos || second == std::string::npos) {
            std::fprintf(stderr, "DUMP ERROR bad argument %s\n", argv[index]);
            std::exit(2);
        }
        Window window;
        window.file = value.substr(0, first);
        window.start_ps = static_cast<uint64_t>(std::atof(value.substr(first + 1, second - first - 1).c_str()) * 1000.0 + 0.5);
        window.end_ps = static_cast<uint64_t>(std::atof(value.substr(second + 1).c_str()) * 1000.0 + 0.5);
        windows.push_back(window);
    }
    return windows;
}

int main(int argc, char **argv) {
    std::vector<Window> windows = read_windows(argc, argv);
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto top = std::make_unique<Vimd_engine_tb>(context.get(), "imd_engine_tb");
    auto trace = std::make_unique<VerilatedVcdC>();
    top->trace(trace.get(), 99);

    size_t next = 0;
    bool dumping = false;
    while (!context->gotFinish()) {
        uint64_t now = context->time();

        // Close a dump before the changes of the first time slot past its window
        if (dumping && now >= windows[next].end_ps) {
            trace->dump(windows[next].end_ps);
            trace->close();
            std::printf("DUMP %s %.0f %.0f\n", windows[next].file.c_str(), windows[next].start_ps / 1000.0, windows[next].end_ps / 1000.0);
            dumping = false;
            ++next;
        }

        top->eval();
        if (!dumping && next < windows.size() && now >= windows[next].start_ps) {
            trace->open(windows[next].file.c_str());
            dumping = true;
        }
        if (dumping) trace->dump(now);

        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    if (dumping) {
        trace->close();
        std::printf("DUMP ERROR %s cut short at %.0f ns\n", windows[next].file.c_str(), context->time() / 1000.0);
    }
    top->final();
    return 0;
}
