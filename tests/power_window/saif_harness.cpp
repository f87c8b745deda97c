#include "Vzanzibar_prml_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <vector>

static std::vector<int> marks;
static size_t next_mark = 0;
static int last_mark = -1;

extern "C" int power_window_next() {
  return next_mark < marks.size() ? marks[next_mark++] : -1;
}

extern "C" void power_window_mark(int sample) {
  last_mark = sample;
}

static const char* plusarg(int argc, char** argv, const char* name) {
  size_t length = strlen(name);
  for (int i = 1; i < argc; i++)
    if (!strncmp(argv[i], name, length))
      return argv[i] + length;
  return nullptr;
}

int main(int argc, char** argv) {
  const char* saif = plusarg(argc, argv, "+saif_file=");
  const char* scope = plusarg(argc, argv, "+saif_scope=");
  const char* list = plusarg(argc, argv, "+window_marks=");
  const char* until = plusarg(argc, argv, "+saif_until=");
  if (!saif || !scope || !list) {
    fprintf(stderr, "saif_harness: +saif_file=, +saif_scope= and +window_marks= are needed\n");
    return 2;
  }
  for (const char* p = list; *p;) {
    char* end;
    long sample = strtol(p, &end, 10);
    if (end == p || sample < 0 || (*end && *end != ',')) {
      fprintf(stderr, "saif_harness: cannot read +window_marks=%s\n", list);
      return 2;
    }
    marks.push_back(static_cast<int>(sample));
    p = *end ? end + 1 : end;
  }
  int stop_at = until ? atoi(until) : -1;

  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  auto top = std::make_unique<Vzanzibar_prml_tb>(context.get());

  // the file counts from time 0 on: the simulator's SAIF takes its duration from 0 whatever
  // the time it is opened at, so a window is the difference of two runs, each stopped at a mark
  VerilatedSaifC file;
  top->trace(&file, 99);
  file.dumpvars(99, scope);
  file.open(saif);

  while (!context->gotFinish()) {
    top->eval();
    file.dump(context->time());
    if (stop_at >= 0 && last_mark == stop_at) {
      file.close();
      printf("saif_harness: stopped at sample %d, %llu ps\n", stop_at,
             static_cast<unsigned long long>(context->time()));
      return 0;
    }
    if (!top->eventsPending())
      break;
    context->time(top->nextTimeSlot());
  }
  top->final();
  file.close();

  if (stop_at >= 0) {
    fprintf(stderr, "saif_harness: the run ended before sample %d\n", stop_at);
    return 1;
  }
  if (next_mark != marks.size() || (!marks.empty() && last_mark != marks.back())) {
    fprintf(stderr, "saif_harness: the run ended before sample %d\n", marks.back());
    return 1;
  }
  return 0;
}
