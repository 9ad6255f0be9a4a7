{
  "top": "koala_sr",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "koala_sr_tb",
    "files": [
      "model/ksr_model.sv",
      "tb/koala_sr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=hd1080",
      "+test=backpressure +seed=1",
      "+test=frames +seed=1",
      "+test=config +seed=1",
      "+test=reset +seed=1",
      "+test=wide +seed=1",
      "+test=classes +seed=1",
      "+test=scan +seed=1",
      "+test=stress +seed=1",
      "+test=stress +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ksr_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/koala_sr.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
