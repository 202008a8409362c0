{
  "top": "cep_group",
  "files": ["rtl/lib/*.sv", "rtl/group/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "yola_cep_tb",
    "files": ["rtl/top/*.sv", "tb/yola_cep_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_group0",
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=same_flow", "+test=latency", "+test=eighth",
                 "+test=flows", "+test=payload", "+test=stalls", "+test=gaps",
                 "+test=short", "+test=random", "+test=resets", "+test=groups"]
  },
  "spec": "doc/interface.rst",
  "model": "model/yola_cep_model.py",
  "macros": ["fakeram7_256x32", "fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/cep_group/config.mk", "sdc": ["constraints/cep_group.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": ["Real-Time Pattern Matching with FPGAs, sections III and IV"]}
}
