include = ["signoff/aclr_slice.limits.toml", "signoff/aclr_slice.common.toml"]
design = "designs/aclr_slice.json"

# scan_order1 is the first round of the recovery, which the second round
# reads through this configuration's extraction
[vars]
stage = "6_final"
variant = "scan_order"

[files]
synth = "build/aclr_slice/results/ihp-sg13g2/aclr_slice/base/1_synth.v"
odb = "build/aclr_slice/results/ihp-sg13g2/aclr_slice/$variant/$stage.odb"
gds = "build/aclr_slice/results/ihp-sg13g2/aclr_slice/$variant/6_final.gds"

# the start is release 1.3's slice after its closure ECO; logic is not kept,
# because it takes every re-stitched SCD input as a change (4,303 in the
# trial), and equiv and rtl compare the functional mode
[frozen]
start = "build/aclr_slice/results/ihp-sg13g2/aclr_slice/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the recovery re-stitches the scan chains, removes the hold buffers of the shift paths, adds hold buffers where the new links need them and spare cells in free sites; every other cell, the clock tree and the slice's pins stay as released"
# written by make scan-order-except
except = [
    "hold7879",
    "hold7967",
    "hold8051",
    "hold8087",
    "hold8235",
    "hold8353",
    "hold8467",
    "hold8779",
    "hold8875",
    "hold8898",
    "hold8910",
    "hold9166",
    "u_bist/hold8561",
    "u_bist/hold9172",
    "u_cic/hold7662",
    "u_cic/hold7664",
    "u_cic/hold7668",
    "u_cic/hold7670",
    "u_cic/hold7674",
    "u_cic/hold7738",
    "u_cic/hold7746",
    "u_cic/hold7762",
    "u_cic/hold7769",
    "u_cic/hold7771",
    "u_cic/hold7773",
    "u_cic/hold7775",
    "u_cic/hold7778",
    "u_cic/hold7779",
    "u_cic/hold7794",
    "u_cic/hold7796",
    "u_cic/hold7800",
    "u_cic/hold7801",
    "u_cic/hold7804",
    "u_cic/hold7806",
    "u_cic/hold7808",
    "u_cic/hold7809",
    "u_cic/hold7816",
    "u_cic/hold7822",
    "u_cic/hold7829",
    "u_cic/hold7830",
    "u_cic/hold7841",
    "u_cic/hold7845",
    "u_cic/hold7848",
    "u_cic/hold7863",
    "u_cic/hold7869",
    "u_cic/hold7874",
    "u_cic/hold7875",
    "u_cic/hold7877",
    "u_cic/hold7878",
    "u_cic/hold7884",
    "u_cic/hold7888",
    "u_cic/hold7889",
    "u_cic/hold7896",
    "u_cic/hold7897",
    "u_cic/hold7912",
    "u_cic/hold7913",
    "u_cic/hold7914",
    "u_cic/hold7921",
    "u_cic/hold7922",
    "u_cic/hold7924",
    "u_cic/hold7929",
    "u_cic/hold7934",
    "u_cic/hold7943",
    "u_cic/hold7948",
    "u_cic/hold7949",
    "u_cic/hold7955",
    "u_cic/hold7957",
    "u_cic/hold7958",
    "u_cic/hold7960",
    "u_cic/hold7963",
    "u_cic/hold7971",
    "u_cic/hold7972",
    "u_cic/hold7975",
    "u_cic/hold7978",
    "u_cic/hold7982",
    "u_cic/hold7990",
    "u_cic/hold7994",
    "u_cic/hold7998",
    "u_cic/hold8000",
    "u_cic/hold8002",
    "u_cic/hold8006",
    "u_cic/hold8008",
    "u_cic/hold8010",
    "u_cic/hold8012",
    "u_cic/hold8013",
    "u_cic/hold8014",
    "u_cic/hold8015",
    "u_cic/hold8016",
    "u_cic/hold8018",
    "u_cic/hold8019",
    "u_cic/hold8020",
    "u_cic/hold8021",
    "u_cic/hold8022",
    "u_cic/hold8025",
    "u_cic/hold8026",
    "u_cic/hold8027",
    "u_cic/hold8028",
    "u_cic/hold8029",
    "u_cic/hold8030",
    "u_cic/hold8031",
    "u_cic/hold8033",
    "u_cic/hold8036",
    "u_cic/hold8038",
    "u_cic/hold8039",
    "u_cic/hold8040",
    "u_cic/hold8041",
    "u_cic/hold8042",
    "u_cic/hold8045",
    "u_cic/hold8046",
    "u_cic/hold8048",
    "u_cic/hold8054",
    "u_cic/hold8056",
    "u_cic/hold8061",
    "u_cic/hold8063",
    "u_cic/hold8064",
    "u_cic/hold8065",
    "u_cic/hold8068",
    "u_cic/hold8072",
    "u_cic/hold8077",
    "u_cic/hold8078",
    "u_cic/hold8079",
    "u_cic/hold8080",
    "u_cic/hold8083",
    "u_cic/hold8084",
    "u_cic/hold8086",
    "u_cic/hold8088",
    "u_cic/hold8089",
    "u_cic/hold8093",
    "u_cic/hold8094",
    "u_cic/hold8098",
    "u_cic/hold8100",
    "u_cic/hold8102",
    "u_cic/hold8103",
    "u_cic/hold8104",
    "u_cic/hold8105",
    "u_cic/hold8106",
    "u_cic/hold8107",
    "u_cic/hold8110",
    "u_cic/hold8112",
    "u_cic/hold8115",
    "u_cic/hold8116",
    "u_cic/hold8117",
    "u_cic/hold8126",
    "u_cic/hold8128",
    "u_cic/hold8129",
    "u_cic/hold8130",
    "u_cic/hold8132",
    "u_cic/hold8138",
    "u_cic/hold8139",
    "u_cic/hold8140",
    "u_cic/hold8143",
    "u_cic/hold8147",
    "u_cic/hold8154",
    "u_cic/hold8155",
    "u_cic/hold8156",
    "u_cic/hold8158",
    "u_cic/hold8160",
    "u_cic/hold8162",
    "u_cic/hold8163",
    "u_cic/hold8167",
    "u_cic/hold8170",
    "u_cic/hold8174",
    "u_cic/hold8187",
    "u_cic/hold8190",
    "u_cic/hold8191",
    "u_cic/hold8192",
    "u_cic/hold8198",
    "u_cic/hold8203",
    "u_cic/hold8204",
    "u_cic/hold8205",
    "u_cic/hold8206",
    "u_cic/hold8209",
    "u_cic/hold8210",
    "u_cic/hold8211",
    "u_cic/hold8213",
    "u_cic/hold8215",
    "u_cic/hold8217",
    "u_cic/hold8219",
    "u_cic/hold8220",
    "u_cic/hold8222",
    "u_cic/hold8223",
    "u_cic/hold8227",
    "u_cic/hold8228",
    "u_cic/hold8229",
    "u_cic/hold8231",
    "u_cic/hold8233",
    "u_cic/hold8236",
    "u_cic/hold8242",
    "u_cic/hold8248",
    "u_cic/hold8249",
    "u_cic/hold8252",
    "u_cic/hold8253",
    "u_cic/hold8255",
    "u_cic/hold8256",
    "u_cic/hold8258",
    "u_cic/hold8260",
    "u_cic/hold8261",
    "u_cic/hold8265",
    "u_cic/hold8266",
    "u_cic/hold8270",
    "u_cic/hold8273",
    "u_cic/hold8274",
    "u_cic/hold8275",
    "u_cic/hold8279",
    "u_cic/hold8283",
    "u_cic/hold8284",
    "u_cic/hold8285",
    "u_cic/hold8289",
    "u_cic/hold8291",
    "u_cic/hold8293",
    "u_cic/hold8299",
    "u_cic/hold8306",
    "u_cic/hold8307",
    "u_cic/hold8308",
    "u_cic/hold8310",
    "u_cic/hold8311",
    "u_cic/hold8312",
    "u_cic/hold8313",
    "u_cic/hold8314",
    "u_cic/hold8315",
    "u_cic/hold8317",
    "u_cic/hold8318",
    "u_cic/hold8323",
    "u_cic/hold8331",
    "u_cic/hold8334",
    "u_cic/hold8335",
    "u_cic/hold8340",
    "u_cic/hold8342",
    "u_cic/hold8355",
    "u_cic/hold8359",
    "u_cic/hold8360",
    "u_cic/hold8362",
    "u_cic/hold8367",
    "u_cic/hold8368",
    "u_cic/hold8371",
    "u_cic/hold8375",
    "u_cic/hold8381",
    "u_cic/hold8383",
    "u_cic/hold8387",
    "u_cic/hold8388",
    "u_cic/hold8390",
    "u_cic/hold8391",
    "u_cic/hold8392",
    "u_cic/hold8393",
    "u_cic/hold8394",
    "u_cic/hold8396",
    "u_cic/hold8397",
    "u_cic/hold8400",
    "u_cic/hold8409",
    "u_cic/hold8410",
    "u_cic/hold8420",
    "u_cic/hold8421",
    "u_cic/hold8423",
    "u_cic/hold8424",
    "u_cic/hold8426",
    "u_cic/hold8429",
    "u_cic/hold8431",
    "u_cic/hold8433",
    "u_cic/hold8435",
    "u_cic/hold8439",
    "u_cic/hold8443",
    "u_cic/hold8444",
    "u_cic/hold8447",
    "u_cic/hold8451",
    "u_cic/hold8452",
    "u_cic/hold8455",
    "u_cic/hold8457",
    "u_cic/hold8459",
    "u_cic/hold8461",
    "u_cic/hold8462",
    "u_cic/hold8466",
    "u_cic/hold8473",
    "u_cic/hold8479",
    "u_cic/hold8481",
    "u_cic/hold8484",
    "u_cic/hold8491",
    "u_cic/hold8492",
    "u_cic/hold8497",
    "u_cic/hold8499",
    "u_cic/hold8504",
    "u_cic/hold8505",
    "u_cic/hold8506",
    "u_cic/hold8520",
    "u_cic/hold8521",
    "u_cic/hold8525",
    "u_cic/hold8530",
    "u_cic/hold8534",
    "u_cic/hold8535",
    "u_cic/hold8537",
    "u_cic/hold8539",
    "u_cic/hold8540",
    "u_cic/hold8541",
    "u_cic/hold8545",
    "u_cic/hold8551",
    "u_cic/hold8554",
    "u_cic/hold8560",
    "u_cic/hold8562",
    "u_cic/hold8563",
    "u_cic/hold8564",
    "u_cic/hold8567",
    "u_cic/hold8570",
    "u_cic/hold8576",
    "u_cic/hold8580",
    "u_cic/hold8583",
    "u_cic/hold8589",
    "u_cic/hold8591",
    "u_cic/hold8592",
    "u_cic/hold8593",
    "u_cic/hold8594",
    "u_cic/hold8600",
    "u_cic/hold8605",
    "u_cic/hold8608",
    "u_cic/hold8609",
    "u_cic/hold8610",
    "u_cic/hold8613",
    "u_cic/hold8615",
    "u_cic/hold8617",
    "u_cic/hold8622",
    "u_cic/hold8629",
    "u_cic/hold8630",
    "u_cic/hold8633",
    "u_cic/hold8637",
    "u_cic/hold8638",
    "u_cic/hold8639",
    "u_cic/hold8640",
    "u_cic/hold8643",
    "u_cic/hold8646",
    "u_cic/hold8650",
    "u_cic/hold8652",
    "u_cic/hold8653",
    "u_cic/hold8654",
    "u_cic/hold8656",
    "u_cic/hold8663",
    "u_cic/hold8664",
    "u_cic/hold8669",
    "u_cic/hold8670",
    "u_cic/hold8671",
    "u_cic/hold8672",
    "u_cic/hold8676",
    "u_cic/hold8680",
    "u_cic/hold8687",
    "u_cic/hold8689",
    "u_cic/hold8692",
    "u_cic/hold8695",
    "u_cic/hold8700",
    "u_cic/hold8702",
    "u_cic/hold8704",
    "u_cic/hold8709",
    "u_cic/hold8716",
    "u_cic/hold8718",
    "u_cic/hold8720",
    "u_cic/hold8725",
    "u_cic/hold8727",
    "u_cic/hold8728",
    "u_cic/hold8731",
    "u_cic/hold8733",
    "u_cic/hold8739",
    "u_cic/hold8742",
    "u_cic/hold8744",
    "u_cic/hold8750",
    "u_cic/hold8753",
    "u_cic/hold8755",
    "u_cic/hold8756",
    "u_cic/hold8760",
    "u_cic/hold8761",
    "u_cic/hold8765",
    "u_cic/hold8768",
    "u_cic/hold8769",
    "u_cic/hold8770",
    "u_cic/hold8771",
    "u_cic/hold8774",
    "u_cic/hold8777",
    "u_cic/hold8780",
    "u_cic/hold8785",
    "u_cic/hold8787",
    "u_cic/hold8792",
    "u_cic/hold8795",
    "u_cic/hold8797",
    "u_cic/hold8799",
    "u_cic/hold8801",
    "u_cic/hold8807",
    "u_cic/hold8808",
    "u_cic/hold8809",
    "u_cic/hold8810",
    "u_cic/hold8811",
    "u_cic/hold8816",
    "u_cic/hold8820",
    "u_cic/hold8821",
    "u_cic/hold8825",
    "u_cic/hold8826",
    "u_cic/hold8831",
    "u_cic/hold8833",
    "u_cic/hold8836",
    "u_cic/hold8839",
    "u_cic/hold8841",
    "u_cic/hold8844",
    "u_cic/hold8845",
    "u_cic/hold8852",
    "u_cic/hold8854",
    "u_cic/hold8858",
    "u_cic/hold8859",
    "u_cic/hold8864",
    "u_cic/hold8867",
    "u_cic/hold8868",
    "u_cic/hold8870",
    "u_cic/hold8871",
    "u_cic/hold8876",
    "u_cic/hold8877",
    "u_cic/hold8882",
    "u_cic/hold8884",
    "u_cic/hold8885",
    "u_cic/hold8888",
    "u_cic/hold8891",
    "u_cic/hold8893",
    "u_cic/hold8896",
    "u_cic/hold8899",
    "u_cic/hold8901",
    "u_cic/hold8902",
    "u_cic/hold8912",
    "u_cic/hold8913",
    "u_cic/hold8915",
    "u_cic/hold8916",
    "u_cic/hold8917",
    "u_cic/hold8918",
    "u_cic/hold8921",
    "u_cic/hold8922",
    "u_cic/hold8925",
    "u_cic/hold8926",
    "u_cic/hold8931",
    "u_cic/hold8933",
    "u_cic/hold8942",
    "u_cic/hold8945",
    "u_cic/hold8948",
    "u_cic/hold8950",
    "u_cic/hold8952",
    "u_cic/hold8953",
    "u_cic/hold8962",
    "u_cic/hold8964",
    "u_cic/hold8965",
    "u_cic/hold8966",
    "u_cic/hold8970",
    "u_cic/hold8971",
    "u_cic/hold8972",
    "u_cic/hold8976",
    "u_cic/hold8977",
    "u_cic/hold8979",
    "u_cic/hold8984",
    "u_cic/hold8986",
    "u_cic/hold8988",
    "u_cic/hold8989",
    "u_cic/hold8992",
    "u_cic/hold8993",
    "u_cic/hold8996",
    "u_cic/hold8997",
    "u_cic/hold9000",
    "u_cic/hold9001",
    "u_cic/hold9006",
    "u_cic/hold9008",
    "u_cic/hold9009",
    "u_cic/hold9014",
    "u_cic/hold9015",
    "u_cic/hold9017",
    "u_cic/hold9022",
    "u_cic/hold9023",
    "u_cic/hold9024",
    "u_cic/hold9026",
    "u_cic/hold9035",
    "u_cic/hold9036",
    "u_cic/hold9037",
    "u_cic/hold9038",
    "u_cic/hold9041",
    "u_cic/hold9043",
    "u_cic/hold9047",
    "u_cic/hold9132",
    "u_cic/hold9141",
    "u_cic/hold9149",
    "u_cic/hold9153",
    "u_cic/hold9154",
    "u_cic/hold9156",
    "u_cic/hold9162",
    "u_cic/hold9163",
    "u_cic/hold9164",
    "u_cic/hold9169",
    "u_cic/hold9174",
    "u_cic/hold9178",
    "u_cic/hold9187",
    "u_cic/hold9189",
    "u_cic/hold9190",
    "u_cic/hold9191",
    "u_cic/hold9192",
    "u_coef_ram/hold8148",
    "u_coef_ram/hold8662",
    "u_delay_ram0/hold7988",
    "u_delay_ram0/hold8164",
    "u_delay_ram0/hold8767",
    "u_delay_ram0/hold8829",
    "u_delay_ram0/hold9016",
    "u_delay_ram1/hold7893",
    "u_delay_ram1/hold7950",
    "u_delay_ram1/hold8189",
    "u_delay_ram1/hold8207",
    "u_delay_ram1/hold8271",
    "u_delay_ram1/hold8338",
    "u_delay_ram1/hold8489",
    "u_delay_ram1/hold8690",
    "u_delay_ram1/hold8928",
    "u_detector/hold7871",
    "u_detector/hold7880",
    "u_detector/hold7903",
    "u_detector/hold7904",
    "u_detector/hold7937",
    "u_detector/hold7953",
    "u_detector/hold7969",
    "u_detector/hold7976",
    "u_detector/hold7986",
    "u_detector/hold8004",
    "u_detector/hold8032",
    "u_detector/hold8053",
    "u_detector/hold8057",
    "u_detector/hold8059",
    "u_detector/hold8062",
    "u_detector/hold8091",
    "u_detector/hold8121",
    "u_detector/hold8124",
    "u_detector/hold8141",
    "u_detector/hold8152",
    "u_detector/hold8157",
    "u_detector/hold8173",
    "u_detector/hold8179",
    "u_detector/hold8180",
    "u_detector/hold8186",
    "u_detector/hold8195",
    "u_detector/hold8197",
    "u_detector/hold8201",
    "u_detector/hold8214",
    "u_detector/hold8232",
    "u_detector/hold8246",
    "u_detector/hold8250",
    "u_detector/hold8263",
    "u_detector/hold8269",
    "u_detector/hold8276",
    "u_detector/hold8292",
    "u_detector/hold8296",
    "u_detector/hold8300",
    "u_detector/hold8303",
    "u_detector/hold8309",
    "u_detector/hold8319",
    "u_detector/hold8321",
    "u_detector/hold8322",
    "u_detector/hold8330",
    "u_detector/hold8345",
    "u_detector/hold8363",
    "u_detector/hold8370",
    "u_detector/hold8374",
    "u_detector/hold8379",
    "u_detector/hold8389",
    "u_detector/hold8402",
    "u_detector/hold8418",
    "u_detector/hold8428",
    "u_detector/hold8434",
    "u_detector/hold8437",
    "u_detector/hold8440",
    "u_detector/hold8449",
    "u_detector/hold8458",
    "u_detector/hold8469",
    "u_detector/hold8470",
    "u_detector/hold8474",
    "u_detector/hold8482",
    "u_detector/hold8483",
    "u_detector/hold8496",
    "u_detector/hold8501",
    "u_detector/hold8522",
    "u_detector/hold8542",
    "u_detector/hold8547",
    "u_detector/hold8566",
    "u_detector/hold8571",
    "u_detector/hold8574",
    "u_detector/hold8587",
    "u_detector/hold8599",
    "u_detector/hold8603",
    "u_detector/hold8621",
    "u_detector/hold8625",
    "u_detector/hold8636",
    "u_detector/hold8651",
    "u_detector/hold8657",
    "u_detector/hold8658",
    "u_detector/hold8660",
    "u_detector/hold8666",
    "u_detector/hold8674",
    "u_detector/hold8675",
    "u_detector/hold8682",
    "u_detector/hold8683",
    "u_detector/hold8686",
    "u_detector/hold8693",
    "u_detector/hold8711",
    "u_detector/hold8719",
    "u_detector/hold8726",
    "u_detector/hold8729",
    "u_detector/hold8734",
    "u_detector/hold8737",
    "u_detector/hold8754",
    "u_detector/hold8773",
    "u_detector/hold8778",
    "u_detector/hold8781",
    "u_detector/hold8812",
    "u_detector/hold8813",
    "u_detector/hold8818",
    "u_detector/hold8827",
    "u_detector/hold8828",
    "u_detector/hold8834",
    "u_detector/hold8837",
    "u_detector/hold8851",
    "u_detector/hold8873",
    "u_detector/hold8879",
    "u_detector/hold8881",
    "u_detector/hold8900",
    "u_detector/hold8920",
    "u_detector/hold8929",
    "u_detector/hold8932",
    "u_detector/hold8940",
    "u_detector/hold8955",
    "u_detector/hold8961",
    "u_detector/hold8975",
    "u_detector/hold8980",
    "u_detector/hold8990",
    "u_detector/hold8998",
    "u_detector/hold9002",
    "u_detector/hold9028",
    "u_detector/hold9031",
    "u_detector/hold9032",
    "u_detector/hold9034",
    "u_detector/hold9044",
    "u_detector/hold9045",
    "u_detector/hold9046",
    "u_detector/hold9059",
    "u_detector/hold9060",
    "u_detector/hold9067",
    "u_detector/hold9125",
    "u_detector/hold9128",
    "u_detector/hold9131",
    "u_detector/hold9133",
    "u_detector/hold9137",
    "u_detector/hold9161",
    "u_detector/hold9165",
    "u_detector/hold9167",
    "u_detector/hold9170",
    "u_detector/hold9173",
    "u_detector/hold9184",
    "u_detector/hold9193",
    "u_filter/g_lane\\[0\\].u_mac_i/hold7907",
    "u_filter/g_lane\\[0\\].u_mac_i/hold7993",
    "u_filter/g_lane\\[0\\].u_mac_i/hold8066",
    "u_filter/g_lane\\[0\\].u_mac_i/hold8337",
    "u_filter/g_lane\\[0\\].u_mac_i/hold8343",
    "u_filter/g_lane\\[0\\].u_mac_i/hold8361",
    "u_filter/g_lane\\[0\\].u_mac_i/hold8376",
    "u_filter/g_lane\\[0\\].u_mac_i/hold8487",
    "u_filter/g_lane\\[0\\].u_mac_i/hold8516",
    "u_filter/g_lane\\[0\\].u_mac_i/hold8804",
    "u_filter/g_lane\\[0\\].u_mac_i/hold9129",
    "u_filter/g_lane\\[0\\].u_mac_i/hold9138",
    "u_filter/g_lane\\[0\\].u_mac_i/hold9181",
    "u_filter/g_lane\\[0\\].u_mac_q/hold7901",
    "u_filter/g_lane\\[0\\].u_mac_q/hold7977",
    "u_filter/g_lane\\[0\\].u_mac_q/hold8135",
    "u_filter/g_lane\\[0\\].u_mac_q/hold8196",
    "u_filter/g_lane\\[0\\].u_mac_q/hold8406",
    "u_filter/g_lane\\[0\\].u_mac_q/hold8533",
    "u_filter/g_lane\\[0\\].u_mac_q/hold8584",
    "u_filter/g_lane\\[0\\].u_mac_q/hold8724",
    "u_filter/g_lane\\[0\\].u_mac_q/hold8740",
    "u_filter/g_lane\\[0\\].u_mac_q/hold8772",
    "u_filter/g_lane\\[0\\].u_mac_q/hold9019",
    "u_filter/g_lane\\[0\\].u_mac_q/hold9039",
    "u_filter/g_lane\\[1\\].u_mac_i/hold7859",
    "u_filter/g_lane\\[1\\].u_mac_i/hold7935",
    "u_filter/g_lane\\[1\\].u_mac_i/hold7966",
    "u_filter/g_lane\\[1\\].u_mac_i/hold8111",
    "u_filter/g_lane\\[1\\].u_mac_i/hold8127",
    "u_filter/g_lane\\[1\\].u_mac_i/hold8134",
    "u_filter/g_lane\\[1\\].u_mac_i/hold8153",
    "u_filter/g_lane\\[1\\].u_mac_i/hold8245",
    "u_filter/g_lane\\[1\\].u_mac_i/hold8295",
    "u_filter/g_lane\\[1\\].u_mac_i/hold8297",
    "u_filter/g_lane\\[1\\].u_mac_i/hold8341",
    "u_filter/g_lane\\[1\\].u_mac_i/hold8419",
    "u_filter/g_lane\\[1\\].u_mac_i/hold8454",
    "u_filter/g_lane\\[1\\].u_mac_i/hold8472",
    "u_filter/g_lane\\[1\\].u_mac_i/hold8538",
    "u_filter/g_lane\\[1\\].u_mac_i/hold8602",
    "u_filter/g_lane\\[1\\].u_mac_i/hold8794",
    "u_filter/g_lane\\[1\\].u_mac_i/hold8887",
    "u_filter/g_lane\\[1\\].u_mac_i/hold9157",
    "u_filter/g_lane\\[1\\].u_mac_i/hold9188",
    "u_filter/g_lane\\[1\\].u_mac_q/hold7790",
    "u_filter/g_lane\\[1\\].u_mac_q/hold7855",
    "u_filter/g_lane\\[1\\].u_mac_q/hold7945",
    "u_filter/g_lane\\[1\\].u_mac_q/hold8034",
    "u_filter/g_lane\\[1\\].u_mac_q/hold8050",
    "u_filter/g_lane\\[1\\].u_mac_q/hold8055",
    "u_filter/g_lane\\[1\\].u_mac_q/hold8081",
    "u_filter/g_lane\\[1\\].u_mac_q/hold8114",
    "u_filter/g_lane\\[1\\].u_mac_q/hold8122",
    "u_filter/g_lane\\[1\\].u_mac_q/hold8142",
    "u_filter/g_lane\\[1\\].u_mac_q/hold8184",
    "u_filter/g_lane\\[1\\].u_mac_q/hold8304",
    "u_filter/g_lane\\[1\\].u_mac_q/hold8356",
    "u_filter/g_lane\\[1\\].u_mac_q/hold8415",
    "u_filter/g_lane\\[1\\].u_mac_q/hold8548",
    "u_filter/g_lane\\[1\\].u_mac_q/hold8558",
    "u_filter/g_lane\\[1\\].u_mac_q/hold8607",
    "u_filter/g_lane\\[1\\].u_mac_q/hold8697",
    "u_filter/g_lane\\[1\\].u_mac_q/hold8701",
    "u_filter/g_lane\\[1\\].u_mac_q/hold8847",
    "u_filter/g_lane\\[1\\].u_mac_q/hold8973",
    "u_filter/g_lane\\[1\\].u_mac_q/hold9029",
    "u_filter/g_lane\\[2\\].u_mac_i/hold7942",
    "u_filter/g_lane\\[2\\].u_mac_i/hold8327",
    "u_filter/g_lane\\[2\\].u_mac_i/hold8480",
    "u_filter/g_lane\\[2\\].u_mac_i/hold8572",
    "u_filter/g_lane\\[2\\].u_mac_i/hold8573",
    "u_filter/g_lane\\[2\\].u_mac_i/hold8806",
    "u_filter/g_lane\\[2\\].u_mac_i/hold8846",
    "u_filter/g_lane\\[2\\].u_mac_i/hold8848",
    "u_filter/g_lane\\[2\\].u_mac_i/hold8880",
    "u_filter/g_lane\\[2\\].u_mac_i/hold8938",
    "u_filter/g_lane\\[2\\].u_mac_i/hold8994",
    "u_filter/g_lane\\[2\\].u_mac_q/hold7803",
    "u_filter/g_lane\\[2\\].u_mac_q/hold7811",
    "u_filter/g_lane\\[2\\].u_mac_q/hold7846",
    "u_filter/g_lane\\[2\\].u_mac_q/hold7867",
    "u_filter/g_lane\\[2\\].u_mac_q/hold7891",
    "u_filter/g_lane\\[2\\].u_mac_q/hold7920",
    "u_filter/g_lane\\[2\\].u_mac_q/hold7936",
    "u_filter/g_lane\\[2\\].u_mac_q/hold8058",
    "u_filter/g_lane\\[2\\].u_mac_q/hold8090",
    "u_filter/g_lane\\[2\\].u_mac_q/hold8118",
    "u_filter/g_lane\\[2\\].u_mac_q/hold8590",
    "u_filter/g_lane\\[2\\].u_mac_q/hold8691",
    "u_filter/g_lane\\[2\\].u_mac_q/hold8707",
    "u_filter/g_lane\\[2\\].u_mac_q/hold8944",
    "u_filter/g_lane\\[2\\].u_mac_q/hold8958",
    "u_filter/g_lane\\[2\\].u_mac_q/hold9018",
    "u_filter/g_lane\\[3\\].u_mac_i/hold7787",
    "u_filter/g_lane\\[3\\].u_mac_i/hold7812",
    "u_filter/g_lane\\[3\\].u_mac_i/hold7865",
    "u_filter/g_lane\\[3\\].u_mac_i/hold8049",
    "u_filter/g_lane\\[3\\].u_mac_i/hold8108",
    "u_filter/g_lane\\[3\\].u_mac_i/hold8144",
    "u_filter/g_lane\\[3\\].u_mac_i/hold8185",
    "u_filter/g_lane\\[3\\].u_mac_i/hold8208",
    "u_filter/g_lane\\[3\\].u_mac_i/hold8224",
    "u_filter/g_lane\\[3\\].u_mac_i/hold8241",
    "u_filter/g_lane\\[3\\].u_mac_i/hold8251",
    "u_filter/g_lane\\[3\\].u_mac_i/hold8364",
    "u_filter/g_lane\\[3\\].u_mac_i/hold8373",
    "u_filter/g_lane\\[3\\].u_mac_i/hold8463",
    "u_filter/g_lane\\[3\\].u_mac_i/hold8485",
    "u_filter/g_lane\\[3\\].u_mac_i/hold8627",
    "u_filter/g_lane\\[3\\].u_mac_i/hold8642",
    "u_filter/g_lane\\[3\\].u_mac_i/hold8665",
    "u_filter/g_lane\\[3\\].u_mac_i/hold8712",
    "u_filter/g_lane\\[3\\].u_mac_i/hold8762",
    "u_filter/g_lane\\[3\\].u_mac_i/hold8789",
    "u_filter/g_lane\\[3\\].u_mac_i/hold8842",
    "u_filter/g_lane\\[3\\].u_mac_i/hold8886",
    "u_filter/g_lane\\[3\\].u_mac_i/hold8907",
    "u_filter/g_lane\\[3\\].u_mac_q/hold7791",
    "u_filter/g_lane\\[3\\].u_mac_q/hold7810",
    "u_filter/g_lane\\[3\\].u_mac_q/hold8024",
    "u_filter/g_lane\\[3\\].u_mac_q/hold8067",
    "u_filter/g_lane\\[3\\].u_mac_q/hold8171",
    "u_filter/g_lane\\[3\\].u_mac_q/hold8240",
    "u_filter/g_lane\\[3\\].u_mac_q/hold8268",
    "u_filter/g_lane\\[3\\].u_mac_q/hold8272",
    "u_filter/g_lane\\[3\\].u_mac_q/hold8329",
    "u_filter/g_lane\\[3\\].u_mac_q/hold8358",
    "u_filter/g_lane\\[3\\].u_mac_q/hold8380",
    "u_filter/g_lane\\[3\\].u_mac_q/hold8382",
    "u_filter/g_lane\\[3\\].u_mac_q/hold8526",
    "u_filter/g_lane\\[3\\].u_mac_q/hold8552",
    "u_filter/g_lane\\[3\\].u_mac_q/hold8553",
    "u_filter/g_lane\\[3\\].u_mac_q/hold8578",
    "u_filter/g_lane\\[3\\].u_mac_q/hold8619",
    "u_filter/g_lane\\[3\\].u_mac_q/hold8655",
    "u_filter/g_lane\\[3\\].u_mac_q/hold8714",
    "u_filter/g_lane\\[3\\].u_mac_q/hold8748",
    "u_filter/g_lane\\[3\\].u_mac_q/hold8824",
    "u_filter/g_lane\\[3\\].u_mac_q/hold8919",
    "u_filter/g_lane\\[3\\].u_mac_q/hold8934",
    "u_filter/g_lane\\[3\\].u_mac_q/hold8939",
    "u_filter/g_lane\\[3\\].u_mac_q/hold9004",
    "u_filter/g_lane\\[3\\].u_mac_q/hold9033",
    "u_filter/hold7802",
    "u_filter/hold8007",
    "u_filter/hold8175",
    "u_filter/hold8339",
    "u_filter/hold8649",
    "u_filter/hold8708",
    "u_filter/hold8722",
    "u_filter/hold8751",
    "u_filter/u_context0/hold7749",
    "u_filter/u_context0/hold7755",
    "u_filter/u_context0/hold7759",
    "u_filter/u_context0/hold7760",
    "u_filter/u_context0/hold7763",
    "u_filter/u_context0/hold7792",
    "u_filter/u_context0/hold7821",
    "u_filter/u_context0/hold7857",
    "u_filter/u_context0/hold7881",
    "u_filter/u_context0/hold7899",
    "u_filter/u_context0/hold7902",
    "u_filter/u_context0/hold7919",
    "u_filter/u_context0/hold7928",
    "u_filter/u_context0/hold7944",
    "u_filter/u_context0/hold7952",
    "u_filter/u_context0/hold7956",
    "u_filter/u_context0/hold7965",
    "u_filter/u_context0/hold7968",
    "u_filter/u_context0/hold7973",
    "u_filter/u_context0/hold7981",
    "u_filter/u_context0/hold7983",
    "u_filter/u_context0/hold7984",
    "u_filter/u_context0/hold7991",
    "u_filter/u_context0/hold7996",
    "u_filter/u_context0/hold8005",
    "u_filter/u_context0/hold8023",
    "u_filter/u_context0/hold8052",
    "u_filter/u_context0/hold8082",
    "u_filter/u_context0/hold8097",
    "u_filter/u_context0/hold8151",
    "u_filter/u_context0/hold8172",
    "u_filter/u_context0/hold8216",
    "u_filter/u_context0/hold8226",
    "u_filter/u_context0/hold8264",
    "u_filter/u_context0/hold8316",
    "u_filter/u_context0/hold8333",
    "u_filter/u_context0/hold8350",
    "u_filter/u_context0/hold8352",
    "u_filter/u_context0/hold8503",
    "u_filter/u_context0/hold8509",
    "u_filter/u_context0/hold8527",
    "u_filter/u_context0/hold8529",
    "u_filter/u_context0/hold8536",
    "u_filter/u_context0/hold8544",
    "u_filter/u_context0/hold8546",
    "u_filter/u_context0/hold8568",
    "u_filter/u_context0/hold8596",
    "u_filter/u_context0/hold8598",
    "u_filter/u_context0/hold8618",
    "u_filter/u_context0/hold8624",
    "u_filter/u_context0/hold8644",
    "u_filter/u_context0/hold8661",
    "u_filter/u_context0/hold8673",
    "u_filter/u_context0/hold8688",
    "u_filter/u_context0/hold8698",
    "u_filter/u_context0/hold8703",
    "u_filter/u_context0/hold8706",
    "u_filter/u_context0/hold8736",
    "u_filter/u_context0/hold8743",
    "u_filter/u_context0/hold8759",
    "u_filter/u_context0/hold8766",
    "u_filter/u_context0/hold8796",
    "u_filter/u_context0/hold8822",
    "u_filter/u_context0/hold8823",
    "u_filter/u_context0/hold8830",
    "u_filter/u_context0/hold8850",
    "u_filter/u_context0/hold8863",
    "u_filter/u_context0/hold8872",
    "u_filter/u_context0/hold8874",
    "u_filter/u_context0/hold8892",
    "u_filter/u_context0/hold8908",
    "u_filter/u_context0/hold8909",
    "u_filter/u_context0/hold8935",
    "u_filter/u_context0/hold8954",
    "u_filter/u_context0/hold8959",
    "u_filter/u_context0/hold8960",
    "u_filter/u_context0/hold8969",
    "u_filter/u_context0/hold8981",
    "u_filter/u_context0/hold8983",
    "u_filter/u_context0/hold8987",
    "u_filter/u_context0/hold8995",
    "u_filter/u_context0/hold9007",
    "u_filter/u_context0/hold9011",
    "u_filter/u_context0/hold9042",
    "u_filter/u_context0/hold9135",
    "u_filter/u_context0/hold9183",
    "u_filter/u_context1/hold7823",
    "u_filter/u_context1/hold7843",
    "u_filter/u_context1/hold7849",
    "u_filter/u_context1/hold7856",
    "u_filter/u_context1/hold7886",
    "u_filter/u_context1/hold7892",
    "u_filter/u_context1/hold7905",
    "u_filter/u_context1/hold7941",
    "u_filter/u_context1/hold7959",
    "u_filter/u_context1/hold8011",
    "u_filter/u_context1/hold8168",
    "u_filter/u_context1/hold8182",
    "u_filter/u_context1/hold8199",
    "u_filter/u_context1/hold8237",
    "u_filter/u_context1/hold8243",
    "u_filter/u_context1/hold8259",
    "u_filter/u_context1/hold8262",
    "u_filter/u_context1/hold8326",
    "u_filter/u_context1/hold8346",
    "u_filter/u_context1/hold8354",
    "u_filter/u_context1/hold8357",
    "u_filter/u_context1/hold8369",
    "u_filter/u_context1/hold8372",
    "u_filter/u_context1/hold8377",
    "u_filter/u_context1/hold8378",
    "u_filter/u_context1/hold8386",
    "u_filter/u_context1/hold8401",
    "u_filter/u_context1/hold8403",
    "u_filter/u_context1/hold8404",
    "u_filter/u_context1/hold8407",
    "u_filter/u_context1/hold8408",
    "u_filter/u_context1/hold8416",
    "u_filter/u_context1/hold8417",
    "u_filter/u_context1/hold8422",
    "u_filter/u_context1/hold8430",
    "u_filter/u_context1/hold8432",
    "u_filter/u_context1/hold8436",
    "u_filter/u_context1/hold8438",
    "u_filter/u_context1/hold8442",
    "u_filter/u_context1/hold8445",
    "u_filter/u_context1/hold8450",
    "u_filter/u_context1/hold8453",
    "u_filter/u_context1/hold8465",
    "u_filter/u_context1/hold8468",
    "u_filter/u_context1/hold8475",
    "u_filter/u_context1/hold8477",
    "u_filter/u_context1/hold8486",
    "u_filter/u_context1/hold8488",
    "u_filter/u_context1/hold8490",
    "u_filter/u_context1/hold8493",
    "u_filter/u_context1/hold8494",
    "u_filter/u_context1/hold8498",
    "u_filter/u_context1/hold8502",
    "u_filter/u_context1/hold8507",
    "u_filter/u_context1/hold8510",
    "u_filter/u_context1/hold8511",
    "u_filter/u_context1/hold8512",
    "u_filter/u_context1/hold8513",
    "u_filter/u_context1/hold8514",
    "u_filter/u_context1/hold8515",
    "u_filter/u_context1/hold8518",
    "u_filter/u_context1/hold8531",
    "u_filter/u_context1/hold8543",
    "u_filter/u_context1/hold8555",
    "u_filter/u_context1/hold8557",
    "u_filter/u_context1/hold8559",
    "u_filter/u_context1/hold8565",
    "u_filter/u_context1/hold8569",
    "u_filter/u_context1/hold8575",
    "u_filter/u_context1/hold8585",
    "u_filter/u_context1/hold8601",
    "u_filter/u_context1/hold8604",
    "u_filter/u_context1/hold8606",
    "u_filter/u_context1/hold8612",
    "u_filter/u_context1/hold8616",
    "u_filter/u_context1/hold8626",
    "u_filter/u_context1/hold8634",
    "u_filter/u_context1/hold8641",
    "u_filter/u_context1/hold8645",
    "u_filter/u_context1/hold8647",
    "u_filter/u_context1/hold8648",
    "u_filter/u_context1/hold8659",
    "u_filter/u_context1/hold8679",
    "u_filter/u_context1/hold8681",
    "u_filter/u_context1/hold8685",
    "u_filter/u_context1/hold8699",
    "u_filter/u_context1/hold8721",
    "u_filter/u_context1/hold8730",
    "u_filter/u_context1/hold8741",
    "u_filter/u_context1/hold8745",
    "u_filter/u_context1/hold8746",
    "u_filter/u_context1/hold8752",
    "u_filter/u_context1/hold8757",
    "u_filter/u_context1/hold8763",
    "u_filter/u_context1/hold8775",
    "u_filter/u_context1/hold8782",
    "u_filter/u_context1/hold8784",
    "u_filter/u_context1/hold8788",
    "u_filter/u_context1/hold8793",
    "u_filter/u_context1/hold8798",
    "u_filter/u_context1/hold8800",
    "u_filter/u_context1/hold8803",
    "u_filter/u_context1/hold8805",
    "u_filter/u_context1/hold8838",
    "u_filter/u_context1/hold8840",
    "u_filter/u_context1/hold8853",
    "u_filter/u_context1/hold8855",
    "u_filter/u_context1/hold8857",
    "u_filter/u_context1/hold8869",
    "u_filter/u_context1/hold8889",
    "u_filter/u_context1/hold8897",
    "u_filter/u_context1/hold8905",
    "u_filter/u_context1/hold8906",
    "u_filter/u_context1/hold8911",
    "u_filter/u_context1/hold8927",
    "u_filter/u_context1/hold8947",
    "u_filter/u_context1/hold8968",
    "u_filter/u_context1/hold8985",
    "u_filter/u_context1/hold9003",
    "u_filter/u_context1/hold9005",
    "u_filter/u_context1/hold9021",
    "u_filter/u_context1/hold9030",
    "u_filter/u_context1/hold9126",
    "u_filter/u_context1/hold9127",
    "u_filter/u_context1/hold9130",
    "u_filter/u_context1/hold9134",
    "u_filter/u_context1/hold9136",
    "u_filter/u_context1/hold9139",
    "u_filter/u_context1/hold9144",
    "u_filter/u_context1/hold9145",
    "u_filter/u_context1/hold9146",
    "u_filter/u_context1/hold9148",
    "u_filter/u_context1/hold9151",
    "u_filter/u_context1/hold9155",
    "u_filter/u_context1/hold9160",
    "u_filter/u_context1/hold9168",
    "u_filter/u_context1/hold9171",
    "u_filter/u_context1/hold9175",
    "u_filter/u_context1/hold9177",
    "u_filter/u_context1/hold9182",
    "u_filter/u_context1/hold9185",
    "u_nco_mixer/hold7703",
    "u_nco_mixer/hold7717",
    "u_nco_mixer/hold7719",
    "u_nco_mixer/hold7721",
    "u_nco_mixer/hold7744",
    "u_nco_mixer/hold7747",
    "u_nco_mixer/hold7757",
    "u_nco_mixer/hold7781",
    "u_nco_mixer/hold7784",
    "u_nco_mixer/hold7786",
    "u_nco_mixer/hold7798",
    "u_nco_mixer/hold7818",
    "u_nco_mixer/hold7819",
    "u_nco_mixer/hold7826",
    "u_nco_mixer/hold7832",
    "u_nco_mixer/hold7851",
    "u_nco_mixer/hold7909",
    "u_nco_mixer/hold7939",
    "u_nco_mixer/hold7979",
    "u_nco_mixer/hold7980",
    "u_nco_mixer/hold7995",
    "u_nco_mixer/hold8085",
    "u_nco_mixer/hold8113",
    "u_nco_mixer/hold8120",
    "u_nco_mixer/hold8193",
    "u_nco_mixer/hold8239",
    "u_nco_mixer/hold8278",
    "u_nco_mixer/hold8332",
    "u_nco_mixer/hold8348",
    "u_nco_mixer/hold8365",
    "u_nco_mixer/hold8411",
    "u_nco_mixer/hold8471",
    "u_nco_mixer/hold8517",
    "u_nco_mixer/hold8941",
    "u_nco_mixer/hold8951",
    "u_nco_mixer/hold9025",
    "u_nco_mixer/hold9027",
    "u_nco_mixer/hold9143",
    "u_scheduler/hold8165",
    "u_scheduler/hold8344",
    "u_scheduler/hold8577",
    "u_scheduler/hold8635",
    "u_scheduler/hold8667",
    "u_scheduler/hold8677",
    "u_scheduler/hold8684",
    "u_scheduler/hold8817",
    "u_scheduler/hold8862",
    "u_scheduler/hold8903",
    "u_scheduler/hold8949",
    "u_trace_ram/hold7835",
    "u_trace_ram/hold8150",
    "u_trace_ram/hold8257",
    "u_trace_ram/hold8446",
    "u_trace_ram/hold8476",
    "u_trace_ram/hold8614",
    "u_trace_ram/hold8776",
    "u_trace_ram/hold8974",
]
# end of the written list

# bounds of the recovery, derived in the implementation manual (Scan chain
# recovery)
[[goal]]
figure = "cells_added"
max = 2080

[[goal]]
figure = "cells_removed"
max = 1085

[[goal]]
figure = "cells_moved"
max = 0

# Raised from 6,500 after run 58 read 6,968: the check also counts the 1,085
# nets that went with the removed hold buffers, which the first bound left
# out (implementation manual, Scan chain recovery).
[[goal]]
figure = "nets_rerouted"
max = 7500
