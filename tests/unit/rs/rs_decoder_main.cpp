#include "Vrs_decoder_tb.h"
#include "verilated.h"

int main(int argc, char** argv) {
  VerilatedContext context;
  context.commandArgs(argc, argv);
  Vrs_decoder_tb bench{&context};
  bench.clk = 0;
  bench.eval();
  while (!context.gotFinish()) {
    context.timeInc(500);
    bench.clk = !bench.clk;
    bench.eval();
  }
  bench.final();
  return 0;
}
