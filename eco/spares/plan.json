{
  "minimum_pct": 1.0,
  "kinds": {
    "inv": "INVx2_ASAP7_75t_R",
    "buf": "BUFx4_ASAP7_75t_R",
    "nand2": "NAND2x1_ASAP7_75t_R",
    "nor2": "NOR2x1_ASAP7_75t_R",
    "ao22": "AO22x1_ASAP7_75t_R",
    "oa22": "OA22x2_ASAP7_75t_R",
    "aoi22": "AOI22xp5_ASAP7_75t_R",
    "oai22": "OAI22xp5_ASAP7_75t_R",
    "xor2": "XOR2xp5_ASAP7_75t_R",
    "sdff": "SDFHx1_ASAP7_75t_R",
    "icg": "ICGx1_ASAP7_75t_R",
    "tielo": "TIELOx1_ASAP7_75t_R",
    "tiehi": "TIEHIx1_ASAP7_75t_R"
  },
  "mixes": {
    "standard": {
      "tielo": 1,
      "tiehi": 1,
      "inv": 2,
      "buf": 1,
      "nand2": 2,
      "nor2": 2,
      "ao22": 1,
      "oa22": 1,
      "aoi22": 1,
      "xor2": 1,
      "sdff": 1
    },
    "change": {
      "tielo": 1,
      "tiehi": 1,
      "inv": 3,
      "buf": 2,
      "nand2": 3,
      "nor2": 2,
      "ao22": 1,
      "oa22": 1,
      "aoi22": 1,
      "oai22": 1,
      "xor2": 1,
      "sdff": 2,
      "icg": 1
    }
  },
  "levels": {
    "ciu_lane": {
      "reach_um": 8.0,
      "macro_margin_um": 0.5,
      "grid": {
        "columns": 3,
        "rows": 7,
        "mix": "standard"
      },
      "near": [
        {
          "name": "hz0",
          "mix": "change",
          "registers": "^u_hazard\\.(valid|ready|parked|tail)\\["
        },
        {
          "name": "hz1",
          "mix": "change",
          "registers": "^u_hazard\\.(release_record|compare_record|done_entry)\\["
        },
        {
          "name": "mt0",
          "mix": "change",
          "registers": "^u_meter\\.bucket\\["
        }
      ]
    },
    "ciu_directory": {
      "reach_um": 10.0,
      "macro_margin_um": 0.5,
      "grid": {
        "columns": 12,
        "rows": 3,
        "mix": "standard"
      },
      "near": [
        {
          "name": "vc0",
          "mix": "change",
          "registers": "^u_victims\\.way_valid\\["
        },
        {
          "name": "vc1",
          "mix": "change",
          "at_um": [
            200.5,
            30.0
          ],
          "unit": "the victim queue head's compare with the spare entry"
        },
        {
          "name": "vc2",
          "mix": "change",
          "registers": "^u_victims\\.(flight_valid|flight_line|flight_ways|flight_set|flight_bank|overflow_count)[\\[$]"
        },
        {
          "name": "pd0",
          "mix": "change",
          "registers": "^g_bank\\[0\\]\\.u_bank\\.u_pending\\."
        },
        {
          "name": "pd1",
          "mix": "change",
          "registers": "^g_bank\\[1\\]\\.u_bank\\.u_pending\\."
        },
        {
          "name": "pd2",
          "mix": "change",
          "registers": "^g_bank\\[2\\]\\.u_bank\\.u_pending\\."
        },
        {
          "name": "pd3",
          "mix": "change",
          "registers": "^g_bank\\[3\\]\\.u_bank\\.u_pending\\."
        }
      ]
    },
    "jawfish_ciu": {
      "reach_um": 12.0,
      "macro_margin_um": 0.5,
      "lines": [
        {
          "name": "n",
          "y_um": 205.0,
          "x_um": [
            1.1,
            342.5
          ],
          "count": 12,
          "mix": "standard"
        },
        {
          "name": "xb",
          "y_um": 200.0,
          "x_um": [
            1.1,
            210.0
          ],
          "count": 4,
          "mix": "change"
        },
        {
          "name": "h",
          "y_um": 129.9,
          "x_um": [
            1.1,
            342.5
          ],
          "count": 8,
          "mix": "standard"
        },
        {
          "name": "w",
          "y_um": 150.0,
          "x_um": [
            1.1,
            81.9
          ],
          "count": 2,
          "mix": "standard"
        },
        {
          "name": "v",
          "y_um": 180.0,
          "x_um": [
            1.1,
            81.9
          ],
          "count": 2,
          "mix": "standard"
        },
        {
          "name": "l",
          "y_um": 65.0,
          "x_um": [
            87.72,
            87.72
          ],
          "count": 1,
          "mix": "standard"
        },
        {
          "name": "m",
          "y_um": 65.0,
          "x_um": [
            172.39,
            172.39
          ],
          "count": 1,
          "mix": "standard"
        },
        {
          "name": "r",
          "y_um": 65.0,
          "x_um": [
            257.06,
            257.06
          ],
          "count": 1,
          "mix": "standard"
        }
      ],
      "near": [
        {
          "name": "aq0",
          "mix": "change",
          "registers": "^u_arbiter\\.g_queue\\[0\\]\\."
        },
        {
          "name": "aq1",
          "mix": "change",
          "registers": "^u_arbiter\\.g_queue\\[1\\]\\."
        },
        {
          "name": "aq2",
          "mix": "change",
          "registers": "^u_arbiter\\.g_queue\\[2\\]\\."
        },
        {
          "name": "aq3",
          "mix": "change",
          "registers": "^u_arbiter\\.g_queue\\[3\\]\\."
        }
      ]
    }
  }
}
