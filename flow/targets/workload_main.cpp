// Workload run with a windowed SAIF

#include <cstdio>
#include <memory>
#include <string>

#include "Vfcu_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static int window_state = 0;

extern "C" void activity_window(int open) { window_state = open; }

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  auto bench = std::make_unique<Vfcu_tb>(context.get());

  std::string saif_file = "workload.saif";
  const char* match = context->commandArgsPlusMatch("saif=");
  if (match[0]) saif_file = std::string(match).substr(6);

  // Trace only between the monitor's open and close
  // Times are written relative to the window start, so that the file's duration is the window's.
  VerilatedSaifC trace;
  bench->trace(&trace, 99);
  bool opened = false;
  bool closed = false;
  uint64_t start = 0;
  while (!context->gotFinish()) {
    bench->eval();
    if (window_state && !opened) {
      trace.open(saif_file.c_str());
      opened = true;
      start = context->time();
    }
    if (opened && !closed) trace.dump(context->time() - start);
    if (!window_state && opened && !closed) {
      trace.close();
      closed = true;
      std::printf("activity: wrote %s\n", saif_file.c_str());
    }
    if (!bench->eventsPending()) break;
    context->time(bench->nextTimeSlot());
  }
  bench->final();
  if (!closed) {
    std::printf("activity: no complete window, no SAIF written\n");
    return 1;
  }
  return 0;
}
